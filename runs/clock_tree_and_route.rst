Clock tree and first routing
============================

Runs ``cts-1`` and ``route-1``: ``make finish`` on the netlist of commit 1cae6fc with the clock tree
and routing scripts of e429a25. Flow timing is read one corner per session with nominal RC and the
constraints' derates; the sign-off figures come from ``signoff run signoff/hns.toml --only
slack,clocks,electrical`` on ``final.def``.

=========  ========  =======================  ==================  ===========  ============
Stage      Time      Setup WNS/TNS slow (ns)  Hold WNS slow/fast  Cells        Area (um2)
=========  ========  =======================  ==================  ===========  ============
place      20 s      -0.22 / -2.39            -0.68 / -0.28       127,802      2,836,655
cts        50 s      +0.15 / 0                +0.21 / +0.04       132,827      2,914,496
route      59 s      +0.25 / 0                +0.24 / +0.07       134,752      2,930,399
=========  ========  =======================  ==================  ===========  ============

Clock check on the routed database (``make clock-check``), every core_clk sink, no derates:

=======  ==================================  ===========================
Corner   Insertion (limit 3.0 ns)            Skew (limit 0.6 ns)
=======  ==================================  ===========================
slow     1.905 ns                            0.385 ns
typical  1.213 ns                            0.242 ns
fast     0.797 ns                            0.155 ns
=======  ==================================  ===========================

The SRAM clock pins lead their capture flip-flops by 0.16 to 0.25 ns at the slow corner (limit 0.3).
Sign-off on the routed design gave ``slack`` PASS in every mode and corner (setup +0.029 ns at slow
in func and mbist, hold +0.037 ns at fast), ``clocks`` PASS (latency 1.84 ns, skew 0.227 ns, port
skew 0.105 ns, slew 60 ps) and ``electrical`` FAIL on 23 ports without a buffer.

Decisions
---------

Buffer distance. With a fixed distance between tree buffers of 160 um and a -0.25 ns pin latency on
the SRAM clock pins, the tree was 19 to 26 levels deep with 5,158 buffers and 3.12 to 3.47 ns of
insertion, over the 3.0 ns limit, and the SRAMs came about 2 ns early. The distance forced chains of
single-fanout repeaters and the pin latency took the SRAMs out of balancing. Without the distance,
and with the SRAM taps made after the tree, the tree has 8 to 10 levels, 3,922 buffers and 1.63 to
1.89 ns of insertion.

Hold margin. A margin of 0.1 ns everywhere took 4,448 hold buffers, over the plan's 4,000 delay
cells. A margin of 0.05 ns, with 0.1 ns at the SRAM inputs only (design review R10), takes about
2,880 and meets hold at both corners.

Setup at sign-off. After routing, the flow read +0.13 ns while sign-off read -0.13 ns on
``slot_word[60]`` to ``factor0_3[17]``: a ``nand4_1`` and a ``nand3_1`` driving 65 to 131 fF at 1.2
to 1.8 ns of slew, which the maximum-RC slow corner penalises. Repairing to a setup margin of 0.3 ns
gives +0.25 ns in the flow and +0.029 ns at sign-off.

Router markers. The 16,495 markers left after detailed routing are all on VDD and VSS and are
already in the placed database: TopVia1 off the manufacturing grid (15,220), TopVia1 enclosure
(950), TopVia1 cut spacing (291) and Metal5 spacing (34). They come from the Metal5 straps and
TopVia1 arrays that the grid script draws itself. Signal nets have no marker and no antenna
violation.

Not run on this layout: sign-off drc, lvs, routing, grid, power and ir, and equivalence of the
routed netlist.
