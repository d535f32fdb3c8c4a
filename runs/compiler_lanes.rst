Scatter placement at two to six lanes
=====================================

The list schedule placed each lane's SCATTERs by itself, in sweep order, as soon as C3 and C5 let
it. A lane that owns many local ends then wrote them in a row and held history port B for as many
cycles, while the other lanes sent it their remote words, so its receive FIFO filled although every
rule C1 to C7 held. A fan-in network shows it: lane 0 holds a ring of eight nodes and a hub node
that takes six pipes from each other lane, at one sweep. The compiler of commit 276eb6f rejected it
at every lane count from three to six::

  3 ring lane 0: receive FIFO already holds 8 words when line 27, sent from lane 2 slot 64, is received at slot time 78 (step 0)
  6 ring lane 0: receive FIFO already holds 8 words when line 38, sent from lane 4 slot 56, is received at slot time 72 (step 0)

The compiler now places the SCATTERs of all lanes together with a model of the ring alongside
(commit 00e003c, described in the specification under Scatter placement). GATHER and NODE updates
keep their slots. The same network passes with one entry at most in either FIFO::

  ok fan-in network at 3 lanes: exchange ring: 3 lanes, 24 remote words a step, injection FIFO at most 1 and receive FIFO at most 1 of 8 entries, every remote word written within 16 cycles of its issue ...
  ok fan-in network at 6 lanes: exchange ring: 6 lanes, 60 remote words a step, injection FIFO at most 1 and receive FIFO at most 1 of 8 entries, every remote word written within 19 cycles of its issue ...

Run ``compiler_lanes`` is ``python3 model/test_compiler.py`` and ``python3 model/test_fp32.py`` at
commit d2cba86, both PASS, and ``python3 model/gen_cases.py --lanes L --dump /tmp/...`` for L = 1, 3
and 5. The test compiles every case at one to six lanes, replays the ring as compiled and as loaded
(from ``load.hex`` at one, three and five lanes, from the load stream at two, four and six), checks
that the workload fills 320 of 320 slots in every lane at eight sweeps at every lane count, and sees
the replay reject the fan-in network with its SCATTERs in sweep order at three to six lanes. The
figures below are the largest over all eight cases. Now they are the workload's at every lane
count.

=====  ===================  ===================  =============================
Lanes  Injection FIFO,      Receive FIFO,        Remote word written, cycles
       most (before, now)   most (before, now)   after issue (before, now)
=====  ===================  ===================  =============================
2      1, 1                 2, 2                 53, 55
3      1, 1                 2, 2                 55, 57
4      1, 1                 2, 2                 55, 57
5      1, 1                 2, 2                 55, 57
6      2, 1                 3, 3                 57, 59
=====  ===================  ===================  =============================

The injection FIFO of ``xlane`` at six lanes fell from two entries to one. The workload sends its
remote words two slots earlier than before, while its receiving lanes still write local words until
the end of the step, so the words wait two cycles longer. The latest remote write stays at slot 12
of the next step (slot 13 at six lanes), measured with a copy of the replay that also records the
write slot. Every remote word is still written at least 364 cycles before its first read.

Regenerating the cases left ``tests/cases/lanes1/`` as it was (``git diff --stat tests/`` lists no
file there), since at one lane the placement is the list schedule's. At three and five lanes only
``load.hex`` changed, in the slot words of the cases with remote ends. The expected sense frames and
error words are the same, because a SCATTER's value does not depend on its slot. Compared over all
eight cases at one to six lanes, no GATHER or NODE slot word moved, and 871 SCATTER or empty slots
changed at two to six lanes.

A scratch trial on random partitions (300 networks at each lane count from two to six, with cross-lane
pipes at random, kept outside the repository) gave 49 ring rejections before (4 at three lanes, 12
at four, 10 at five, 23 at six) and none now. Two rejections by C4 at four and five lanes, a tau 1
line written too late, are gone as well, because a SCATTER's window now closes 16 slots before its
line is read. The networks that fail C8 fail it as before, since the list schedule still decides
which slots are free.

No bench run was made at two to six lanes, because the built block has LANES = 1, so the new load
streams at three and five lanes have been checked only by the reference model.
