Bench of the three-lane top
===========================

The bench of ``hns3`` is the released bench at three lanes. ``tb/hns3_tb.sv`` defines the bench's
top (``hns3_tb``), its design (``hns3``), the scan width (45 bits) and the case root
(``tests/cases3``), and then includes ``tb/hns_tb.sv``, whose defaults give ``hns``. The released
bench reads the lane count over the register ring at start-up and sizes every per-lane check from it
(lane error registers, the unknown register and unknown lane of the ring run, the sense frame
header), so no line of its code differs between the two products. The lanes are simulated as RTL,
three copies of ``hns3_lane`` at ``dut.u_hns.gen_hard_lane[0..2].u_lane``.

The bench entry of ``designs/hns3_lane.json`` tests the lane where it stands: the files are the RTL
of ``hns3`` that the lane's design does not hold, then ``tb/hns3_tb.sv``, and lane 1
(``dut.u_hns.gen_hard_lane[1].u_lane``) is named for its power.

Cases
-----

``python3 model/gen_cases.py --lanes 3 --derivative`` writes the cases to ``tests/cases3/lanes3/``.
They are the released cases at three lanes, with three changes:

* The workload has 26 nodes in every lane, 78 in all. The released three-lane workload splits 77
  nodes 26, 26 and 25, and its 25-node lane, which holds valve-joined pairs, fills only 312 slots.
* The workload's flow points 29, 30 and 31 take the SCATTER in the last slot of lanes 0, 1 and 2
  (see Sense capture latency), and its first valve frame is withheld, so step 0 runs on the sixteen
  channel values of the load stream.
* Every case that sits in lane 0, or in lanes 0 and 1 (basic, valves, pairpoints, cavity, pairs,
  limits, errors and the three pair fault cases), is also written moved one and two lanes on, as
  ``basic_lane1``, ``basic_lane2`` and so on, with its injected faults in the lane it moved to.

The released cases in ``tests/cases/`` are unchanged (regenerated at one, three and five lanes, they
equal the committed files), and so is every one-lane result of the model: ``model/test_fp32.py`` and
``model/test_compiler.py`` pass, and the convergence check at one lane prints the same lines as
before.

The fill report, from ``python3 model/compiler.py --lanes 3 --derivative``::

  lane 0: 26 nodes, 56 ends (4 remote),  56 GATHER + 208 NODE +  56 SCATTER = 320 of 320 slots filled
  lane 1: 26 nodes, 56 ends (4 remote),  56 GATHER + 208 NODE +  56 SCATTER = 320 of 320 slots filled
  lane 2: 26 nodes, 56 ends (4 remote),  56 GATHER + 208 NODE +  56 SCATTER = 320 of 320 slots filled
  updates per step: 960 of 960 (3 lanes, 8 sweeps)
  rules C1 to C7: pass
  exchange ring: 3 lanes, 12 remote words a step, injection FIFO at most 1 and receive FIFO at most 2 of 8 entries, every remote word written within 49 cycles of its issue and at least 684 cycles before its first read, repeating every 1 step from step 1

``model/test_compiler.py`` now also checks this fill and replays the ring of every derivative case
as compiled and as loaded from ``tests/cases3``. It failed as it should with the workload cut to 25
nodes a lane (936 slots, and a replay that differs from the loaded one).

Traffic between lanes, from the same replay:

==========  ================  =================================================================
Case        Remote words      Lanes
            a step
==========  ================  =================================================================
workload    12                two pipes from each lane to the next, so every lane sends to and
                              receives from both others
xlane       12                a pipe each way between every pair of lanes
basic       4                 lanes 0 and 1, whose packets from lane 0 pass through lane 2; the
                              moved copies use lanes 1 and 2, and 2 and 0
underrun    4                 as basic
limits      4                 as basic
errors      3                 as basic, and one packet naming lane 3, which does not exist
others      0                 one lane, 0 and in the moved copies 1 and 2
==========  ================  =================================================================

The bench runs the moved copies after the case itself, each from a core reset, in the basic,
valves, cavity, limits and errors runs, and reads the pair faults' error bits in the lane each copy
sits in. Two checks of the event counters and the load port run at three lanes only: a run of 72
steps with no valve frame after the case's own and ``sense_tready`` low, then 72 one-word valve
frames, which takes UNDERRUNS, OVERRUNS and FRAME_ERRORS past 64; and a load command of 2^19 + 2
words whose third data word would be a header if the count's upper half were lost. Each was seen to
fail on a copy of the RTL with its fault (bit 5 of the event counter held at 0, bit 3 of the count's
upper half cleared, channel 9 never taking its loaded value).

Runs
----

Every run passes in Verilator and in the simulator (four states) on commit 1358632. The Verilator
times are those of the sign-off bench check in run ``build/so-hns3-bench-2`` (built with -O1). The
simulator ran each run by itself on 4 threads.

====================  ==============  ==============
Run                   Verilator (s)   Simulator (s)
====================  ==============  ==============
workload              0.48            1.6
basic                 1.08            1.4
xlane                 0.30            0.7
valves                1.68            2.3
cavity                2.62            2.6
limits                0.86            1.5
streams               1.57            2.0
ring                  0.61            1.3
mbist                 1.22            1.6
errors                6.27            5.5
resets, seed 1        1.17            2.0
crossing, seed 2      8.66            7.6
Total                 26.5            30.1
====================  ==============  ==============

The sustained workload prints::

  FIGURE updates_per_step 960
  FIGURE lanes 3
  FIGURE step_cycles 320

The sign-off command reads them as bench_updates_per_step = 960, bench_lanes = 3 and
bench_step_cycles = 320, which meet the goals of the top's limits (960, 3 and at most 320), and
updates_per_lane_step is 320. The run also prints steady_start_ns 35099.3 and steady_end_ns 85096.3.

Sense capture latency
---------------------

``hns3_lane`` holds no register: it ties its scan outputs low and passes every port of
``hns_lane`` through, with the lane count fixed at three and the index from ``lane_strap``. The hub
gives every lane one latency, ``LANE_SENSE_LATENCY`` = 28, from which the frame slot (31) follows.
So the sense capture latency is that of ``hns`` in every copy.

The frames show it as well, once the case is tight enough. In the first derivative workload the
latest capture of each lane came at slot 309, 317 and 316, and a copy of the lane with registers
added on its sense outputs still passed with two of them; only three failed. The workload's flow
points 29, 30 and 31 now take the SCATTER in the last slot of lanes 0, 1 and 2, whose capture lands
just in time for its frame. With one register more, the bit-exact frames fail:

==============================  ===============================================
Copy of hns3_lane               Workload run
==============================  ===============================================
as committed                    pass
one register, every lane        20 frames wrong (point 29 first)
one register, lane 0 only       20 frames wrong (point 29)
one register, lane 1 only       20 frames wrong (point 30)
one register, lane 2 only       20 frames wrong (point 31)
==============================  ===============================================

The copies stand in ``build/tb3/d7``. A register less would need a change in the hub as well, and no
case tests that side.

Convergence
-----------

``python3 model/converge.py --lanes 3`` (``make converge-check LANES=3``) judges the released cases
at three lanes and, at that lane count, the derivative's workload too. Every judged case passes
against the bound of 1 mm:

==================  ==========================  ==============================
Case                Largest difference (m)      Where
==================  ==========================  ==============================
derivative workload 4.808e-05                   step 14, lane 2, node 24
workload            4.663e-05                   step 19, lane 1, node 12
pairpoints          4.461e-05                   step 5, lane 0, node 14
xlane               3.383e-05                   step 4, lane 1, node 0
basic               2.269e-05                   step 6, lane 0, node 0
underrun            2.260e-05                   step 9, lane 0, node 0
valves              2.164e-05                   step 4, lane 0, node 5
pairs               2.062e-05                   step 11, lane 0, node 0
cavity              5.579e-06                   step 15, lane 0, node 1
==================  ==========================  ==============================

With the fault of ``tests/faults/converge_no_pairs.patch`` applied to a copy of the model, the
check fails at three lanes on basic, pairs, underrun, valves, workload and the derivative workload
(2.44 m).

Released bench
--------------

The change to ``tb/hns_tb.sv`` is the defines. Built from the commit before it and from the new file,
the twelve runs of ``hns`` printed the same lines in Verilator, but for the file and line of
``$finish``. ``signoff run signoff/hns.toml --only bench --out build/so-hns-bench -j 4`` passes, with
bench_updates_per_step = 320, bench_lanes = 1, bench_step_cycles = 320 and the steady window of
15421 to 65418 ns, as in the release record.

Mutants and coverage
--------------------

``signoff run signoff/hns3.toml --only design,bench,mutants,coverage -j 4``. The first run
(``build/so-hns3-bench``, bench of commit c42bc54) caught 18 of 30 and 13 of 20. Most survivors sat in
lanes 1 and 2, which the lane-0 cases never reach, since the top's RTL holds three separate copies.
The second run (``build/so-hns3-bench-2``, commit 1358632, with the moved copies and the count
checks) gives:

==============================  ================  ================  ==========
Figure                          first run         second run        bar
==============================  ================  ================  ==========
Mutants caught, all modules     18 of 30          24 of 30          26 of 30
Mutants caught, control logic   13 of 20          16 of 20          14 of 20
Coverage, lines                 pass              97.64%            90%
Coverage, branches              pass              97.56%            90%
==============================  ================  ================  ==========

The all-modules bar is still missed by two. The six survivors:

- 2 and 28, a multiplier's sticky bit in lane 1 and a halving's zero test in lane 2. Both change
  results only in rare rounding or operand cases that no case reaches yet.
- 5, lane 0's reset synchronizer with its first stage stuck at 1. The lane leaves reset one cycle
  early, while every input is still quiet.
- 7, the node SRAM's March element 3 with another address order, which a fault-free macro cannot show.
- 11, the coefficient SRAM's BIST enable without its test_mode gate, and 31, a two-flop synchronizer
  stage without reset. These match survivors of the released block.

Of the control survivors, 110 is the released block's (mbist_fail under a failing BIST, which the bench
may not plant), and 97, 102 and 103 sit in the ring FIFOs and the node file of lanes 0 to 2. The
injection FIFO never holds more than one word in any case.

Open
----

The mutant bar over all modules (24 of 30 against 26) is not met. Survivors 2 and 28 need directed
operand cases, and 97 and 102 need a case that fills the ring FIFOs. The cases in
``tests/cases/lanes3/`` still hold the released three-lane workload of 77 nodes, which
``model/gen_cases.py --lanes 3`` writes as before. No bench reads them.

Directed tests for the mutant survivors
---------------------------------------

The last mutant runs caught 25 of 30 at ``hns3_lane`` and 24 of 30 at ``hns3``
(``build/signoff/hns3_lane/mutants/mutants.csv`` and ``build/signoff/hns3/mutants/mutants.csv``).
Each survivor below was reproduced on a copy of the RTL in ``build/mut3/<mutant>/`` with that one
change made by hand, limited to the instances that the draw names (every lane for the lane level),
and run in the simulator (four states) with the bench run that now catches it. The same runs pass on
the RTL as committed. The mutants check itself was not run again.

Four cases, built in ``model/gen_cases.py`` itself and written with the other derivative cases, drive
the operands that the survivors need. They run inside existing runs, because the bench may have twelve
runs at most, and each is cut to the steps that its mutants need (ringwide 6, pairsink 10,
vaporedge 4 and manylines 5):

============  =========================  ====================================================
Case          Run                        Operands
============  =========================  ====================================================
ringwide      xlane, after xlane         pipes between lanes at 256 times or 1/256 of the usual
                                         admittance
pairsink      cavity, in every lane      pairnan with its far boundary at -2^60 m and vapor
                                         head at -2048 m
vaporedge     cavity, in every lane      basic, with two nodes at rest at 0x3e99999a, one unit
                                         in the last place above vapor head, joined by a pipe
                                         of admittance 1.25 * 2^-24
manylines     basic, in every lane       16 nodes and 32 pipes, whose 64 ends take every line
                                         of the delay-line file
============  =========================  ====================================================

Lane 12, bit 58 of send queue entry 5 stuck at 1. The queue's pointers wrap, so every sixth remote
scatter of a lane passes entry 5, and xlane and the workload write it 18 and 30 times over the
three lanes. No deep fill is needed. Bit 58 is bit 26 of the characteristic, bit 3 of its exponent
field. The characteristics are about Y * H, with Y near 7.5e-8 and H of 20 to 60 m, so their
exponent fields lie mostly in 0x68 to 0x6d, and every word that passed entry 5 had that bit set
already. In ringwide the characteristics on the ring have exponent fields 0x60 to 0x65 and 0x73 to
0x74, and the mutant breaks the frames from step 3 on::

  error: sense frame of step 3 word 1 is 4603dc43421ad897, expected 4208aa25421ad897

Lane 25, bit 11 of the corrected head inverted in the vapor comparison. The result differs only for
a head within 2048 units in the last place of vapor head. Vapor head was 0.25 (0x3e800000, fraction
zero) or 0 in every case, and no head in that window has the bit that matters. vaporedge sets vapor
head to 0x3e999999 and keeps two nodes at rest at 0x3e99999a, whose bit 11 is set, so the mutant
clamps them one unit low::

  error: sense frame of step 0 word 4 is 3e99999941b0a704, expected 3e99999a41b0a704

Top 2, the sticky bit of lane 1's gain multiplier inverted. It changes a product only at an exact
tie. In a SCATTER that multiplier forms Y * H, and 1.25 * 2^-24 times 0x3e99999a is halfway
between two binary32 values, so the resting pipe of vaporedge rounds the tie down to 0x32c00000 and
reports a flow of exactly zero at sense points 23 and 24. Rounded up, the flow is one unit in the
last place of Y * H::

  error: sense frame of step 0 word 12 is a7000000359b4a88, expected 00000000359b4a88

Lane 35 and top 28, the NaN tests of the halved first and second pair corrections. Both change only
an infinite correction into NaN, and only minus infinity, halved, decides the vapor fallback. In
pairnan the overflowing corrections are plus infinity. In pairsink the spool opened in step 7 drives
a second and the one opened in step 9 a first towards -2^60 m, the correction is halved against the
node's own port, and the partner's correction of some hundreds of metres stays above its margin
against a vapor head of -2048 m. The pair then falls back to single updates and the driven node is
clamped. With either mutant the pair takes its joint step instead, and the frames differ from that
step on (the partner's head for 35, the driven node's for 28)::

  error: sense frame of step 9 word 2 is c1f20b0ac5000000, expected 41900000c5000000   (35)
  error: sense frame of step 7 word 2 is 4190000041beb6c5, expected 41900000c5000000   (28)

Lane 14, the phase clock gate of delay line 61 always enabled. That line's phase would then move in
every cycle, but no case had more than 56 ends in a lane, so no run read lines 56 to 63. manylines
uses all 64::

  error: sense frame of step 1 word 8 is 4211b6e842118db3, expected 421007e542118db3

==========  ======  =====================================  ==========  ===========  ==========
Mutant      Level   Change                                 Run         Clean RTL    Mutant
==========  ======  =====================================  ==========  ===========  ==========
12          lane    send entry 5 bit 58 stuck at 1         xlane       pass         3 errors
14          lane    line 61 phase gate enable stuck at 1   basic       pass         12 errors
25          lane    vapor compare, a_magnitude[11]         cavity      pass         12 errors
35          lane    first half low, NaN test inverted      cavity      pass         3 errors
2           top     lane 1 gain0 sticky inverted           cavity      pass         4 errors
28          top     lane 2 half second, x[20] inverted     cavity      pass         3 errors
==========  ======  =====================================  ==========  ===========  ==========

The errors are wrong sense frames in the directed cases only. The same mutants, switched on by a
plusarg in one copy of the RTL and built with the sign-off bench's Verilator options in
``build/mut3/vl``, fail the same runs, and the clean build passes them.

If the next mutant runs draw the same mutants, the lane level should catch 29 of 30 and the top 26
of 30, against a bar of 26.

``signoff run signoff/hns3.toml --only lock,design,bench --out build/signoff/mut3-bench -j 4`` passes
with the new cases, with the same figures (960 updates a step, 3 lanes, 320 cycles). The three runs
that hold them take longer in Verilator, and the twelve runs stay under the 40 s that gate-level and
mutant runs allow for:

==============  ===============  ===============
Run             before (s)       after (s)
==============  ===============  ===============
basic           1.08             1.78
xlane           0.30             0.57
cavity          2.62             4.25
all twelve      26.5             28.8
==============  ===============  ===============

Open
~~~~

Lane 20 (bit 8 of the coefficient macro's BIST address inverted) and top 7 (the node March's
element 3 address test stuck at 1) change only the order in which the March visits the words. With
the kit's fault-free models nothing at the ports shows it: every word is still written before it is
read, the macro ends in the same pattern, and the 512-word history engines set the time of
mbist_done. A checker bound to the three macro modules, which followed every BIST port through
March C- (each element from an end, in its direction, with its operations), caught both in the
simulator and passed on the clean RTL. The first version of this change, with that checker and with
the cases in a run of their own, failed the sign-off design check::

  fail bench/runs: 13 runs (at most 12)
  fail bench/inside: 5 places where the bench reaches inside the design: tb/hns_march_check.sv:118 bind RM_IHPSG13_2P_512x32_c2_bm_bist, ...

The checker is therefore not in the bench. A March order check would have to sit in the macros'
simulation model. A stuck bit alone would not show either mutant, since the reordered or shortened
March still detects every stuck-at fault.

Top 5 (lane 0 leaves reset one cycle early while its inputs are quiet), top 11 (the coefficient
macro's BIST enable without its test_mode gate) and top 31 (a ring synchronizer stage without reset)
are argued with the other survivors in ``runs/survivors3.rst``, which also gives the directed cases
``ringpair`` and ``cavities`` that catch top control mutants 97 and 103.

The compiler test (``model/test_compiler.py``) replays the exchange ring for every directed case and
its moved copies, as compiled and as loaded from its ``load.hex``.

The released bench is unchanged: the new code is under ``HNS_TB_DIRECTED``, which only
``tb/hns3_tb.sv`` defines, and the basic, xlane and cavity runs of ``hns`` print the same lines as
before.
