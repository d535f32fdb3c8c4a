Mutant survivors of the three-lane derivative
=============================================

The sign-off command draws the same mutants at each level from run to run: 30 over all modules and
20 more in control logic. The runs below were made at commit da5fd00 with
``signoff run signoff/hns3.toml --only lock,design,bench,coverage,mutants --out build/signoff/mut3new -j 7``
and the same command for ``signoff/hns3_lane.toml`` (``build/signoff/mut3lnew``). Both passed.

=========  ===============  ================  =================  ===========================
Level      All modules      Control logic     Coverage           Survivors
=========  ===============  ================  =================  ===========================
hns3       26 of 30         19 of 20          97.64% lines,      5, 7, 11, 31; control 110
           (17 of 20                          97.56% branches
           before)
hns3_lane  29 of 30         16 of 20          98.16% lines,      20; control 90, 91, 94, 105
                                              98.64% branches
=========  ===============  ================  =================  ===========================

Directed cases for 97 and 103
-----------------------------

Top mutant 97 makes the clock gate of entry 2 of lane 0's injection FIFO open on every write, so
that entry takes each word that is pushed after its own. The mutant changes a result only when a
word is pushed while an older one still waits in entry 2. At three lanes no schedule that keeps C5
ever holds two words in the injection FIFO (see the specification, section "Ring capacity and the
injection FIFO"), and the FIFO probe below found at most one word in every lane in every run of the
bench. The directed case ``ringpair`` therefore breaks C5 on purpose. It is the xlane network with
one more pipe from lane 0, so that lane 0 sends five remote words a step, and two of its remote
scatters are moved to the two slots after a send of lane 1 to lane 2. That packet passes lane 0's
stop in the cycle in which the first word would enter the ring, so the first word waits a cycle
while the second is pushed behind it. Five pushes a step move the waiting word through all eight
entries in eight steps. The compiler's ring replay accepts the schedule (injection FIFO at most 2 of
8), and the case is also written moved to lanes 1 and 2. It runs in the xlane run after ringwide::

  error: sense frame of step 3 word 4 is 420638734206f4dc, expected 4203cc514206f4dc

Top mutant 103 inverts the write select of entry 2 of lane 1's cavity volumes, so that entry takes
the volume of every other node and never its own. No earlier case held more than one cavity in a
lane at a time. ``cavities`` has 32 nodes in pipe-joined pairs, each with its own drain below vapor
head opened in the first step or the first two, so every entry holds a volume of its own and the
nodes leave their clamps at different steps. It runs in the cavity run in every lane::

  error: sense frame of step 3 word 2 is 3e8000003e800000, expected 3e80000040572e92

The same mutants switched on in the sign-off command's mutant bench pass every case but these two.
The twelve runs of the bench took 48.4 s on this machine, against 44.4 s before (``ringpair`` adds
1.3 s to xlane and ``cavities`` 1.1 s to cavity). Both figures are over the 40 s above which the
sign-off command notes that gate-level and mutant runs slow down. The earlier figure of 28.8 s in
``runs/bench3.rst`` came from a faster machine.

Probes
------

``make DESIGN=hns3 survivor-probes`` runs the twelve runs of the bench in the simulator on the RTL
with two probes bound in (``tb/probes/``) and prints their figures. The probes judge nothing. The
FIFO probe counts, for each entry of each FIFO, the writes that land while that entry holds an older
unread word. The idle probe forms lane_idle as lane mutants 94 and 105 would, registers it as the
hub does, and counts the cycles in which the sequencer's stop or the BIST entry decides on
lanes_idle and the mutant's flag differs from the real one. From ``build/probes3/summary.txt``::

  xlane: fifo lane 0 u_send: at most 2 words, writes behind a held word by entry: 2 2 2 2 2 2 2 2
  cavity: fifo lane 0 u_send: at most 1 words, writes behind a held word by entry: 0 0 0 0 0 0 0 0
  workload: idle: 7 cycles decide on lanes_idle; it differs in 6 without the drain count, in 0 with the ring's inputs only
  cavity: idle: 105 cycles decide on lanes_idle; it differs in 90 without the drain count, in 0 with the ring's inputs only

Only the xlane run, which holds ``ringpair``, puts a second word into an injection FIFO. Under
mutant 105 no decision of the hub differs in any run. Under mutant 94 the sequencer would stop up to
six cycles earlier at each stop.

Survivors that no port shows
----------------------------

Each survivor below changes the design in a way that the rules of the specification keep from the
ports, or that the kit's fault-free SRAM models cannot show. None has a test in the bench, and none
is claimed equivalent.

========  =====  =====================================  ===============================================
Mutant    Level  Change                                 Why the ports do not show it
========  =====  =====================================  ===============================================
5         top    lane 0's core reset synchronizer,      Lane 0 leaves reset one cycle early. The lanes
                 first stage stuck at 1                 may leave reset a cycle apart, and the
                                                        sequencer starts at least 16 cycles after the
                                                        release (section "Run control").
31        top    a stage of the ring crossing's         The first core clock edge in reset clears it
                 synchronizer without reset             from the stage before, and every reset is held
                                                        for 16 ring_clk periods (640 ns, section
                                                        "Resets").
11        top    lane 0's coefficient BIST enable       It matters only if test_mode is high while a
                 without its test_mode gate             BIST runs. test_mode changes only with both
                                                        resets asserted, and the engines do not start
                                                        while it is high.
110       top    mbist_fail never rises                 Only a failing SRAM raises mbist_fail. The
                                                        bench runs the kit's fault-free models and may
                                                        not reach inside the design to plant a fault.
                                                        ``make bist-fault3`` plants a stuck bit in each
                                                        SRAM of every lane of the routed netlist and
                                                        sees mbist_fail rise, on the design, not on
                                                        the mutant.
7, 20     top,   March address order (node engine's     Every word is still written before it is read,
          lane   element 3 start, coefficient address   so fault-free models end with the same
                 bit 8)                                 contents, and the history engines set the time
                                                        of mbist_done. A March order checker bound
                                                        to the macros caught both, outside the bench,
                                                        which may not reach inside the design
                                                        (``runs/bench3.rst``).
90        lane   the coefficient engine's drain count   The count is reloaded at the end of every
                 loaded at the end of every element     element instead of the last, but it counts down
                                                        and is read only once the engine has stopped,
                                                        where it holds the same value.
91        lane   the lane's bist_done without reset     After an asynchronous reset it keeps its old
                                                        value until the next core clock edge. The hub
                                                        registers it under its own reset and reads it
                                                        only in a BIST run.
94        lane   the drain count never loaded           lanes_idle rises up to six cycles sooner, so a
                                                        stop ends sooner (probe above). By then every
                                                        write of the last step has landed: the head
                                                        write is stage 26, the sense word leaves at
                                                        stage 28, and the sequencer waits FRAME_SLOT
                                                        (31) cycles before it reads lanes_idle. After
                                                        a load, the BIST entry keeps MEN low for four
                                                        cycles. Only the stop's timing changes, which
                                                        the specification does not fix to the cycle.
105       lane   the ring's idle flag from the          At three lanes the ring is empty within four
                 injection and ring inputs only         cycles of the last send, long before the drain
                                                        count of 31 expires after the last issue, even
                                                        with the moved sends of ``ringpair``. No
                                                        decision of the hub differs (probe above).
========  =====  =====================================  ===============================================

What was not done: no formal proof was run for any of these survivors, and the March order of 7 and
20 would need a check in the SRAMs' simulation model, which the bench may not carry.
