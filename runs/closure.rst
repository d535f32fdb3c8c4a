Closure of the pair solve at the frozen outline
===============================================

Runs ``pair3`` (layout, commit 3284cba of the RTL), ``signoff-pair3`` (the layout's sign-off checks)
and ``signoff-rel1`` (the whole sign-off run with ``--record``), against ``rc1`` and ``signoff-rc2``
on the RTL of the freeze.

The convergence check failed on the frozen RTL, so the RTL changed after freeze: the second update
of a valve-joined pair solves both heads from the pair's 2 x 2 Newton system (specification,
Valve-joined pairs; attempts in ``runs/converge_order.rst``, ``runs/converge_pair_refined.rst`` and
``runs/converge_pair_seed.rst``). A review of the change (S6 to S24 in ``doc/design_review.rst``)
added the vapor fallback, the wider non-finite check and two compiler rules. The root adders'
operand selects got registers of their own when the synthesis estimate fell 0.05 ns short.

Layout
------

The first layout of the new netlist took the outline from the floorplan's utilization rule and grew
the die to 4.92 mm2, which the locked die-area goal rejected (run ``signoff-pair``). The floorplan now
keeps the frozen outline and sizes the hub column at the block's own utilization, and placement
runs at a density of 0.78. Synthesis to GDS takes about 10 minutes on four threads.

The flow's own timing view missed what sign-off saw on the first layout at the frozen outline
(run ``pair2``): a slot-decode net driven by a nor2_1 into 172 fF missed setup by 0.022 ns, and
nine test-enable pins of clock gates broke the slew limit, because the mode pins hold those nets
constant in every mode's constraints and the flow's repair skipped them. The ECO stage now extracts
as sign-off does (the kit's rules, the LEF's via resistances, capacitance 1.12 and 0.88 times) and
counts limits with the mode pins free. On ``pair3`` it found the slow corner 0.096 ns short in that
view and mended it with 27 cells and 19 resizes, with no router violation.

::

  eco: before setup_slow -0.0955 hold_fast 0.0621 slew 0 capacitance 0
  eco: after  setup_slow +0.0063 hold_fast 0.0621 slew 0 capacitance 0
  eco: repaired 1, 27 cells added, 19 resized, 0 removed

Before and after
----------------

================================  ===================  ===================
Figure                            ``rc1``              ``pair3``
================================  ===================  ===================
Cells after synthesis             115,528              144,858
Instances placed (without fill)   133,300              166,336
Standard-cell area                2,368,550 um2        2,764,378 um2
Die                               4,340,408 um2        4,340,408 um2
Utilization at the floorplan      61.90%               72.33%
Utilization after routing         68.7%                78.0%
Global route overflow (adjusted)  400 tracks           1,229 tracks
Router markers                    0                    0
Setup, slow, func and mbist       +0.102 ns            +0.236 ns
Setup, slow, shift                +0.483 ns            +2.178 ns
Hold, fast, every mode            +0.031 ns            +0.076 ns
Clock latency, skew (slow)        1.86 ns, 0.28 ns     1.97 ns, 0.23 ns
Power at the workload             140.3 mW             165.8 mW
Static IR drop                    0.28%                0.32%
Electromigration stand-in         0.447                0.521
Convergence, workload             1.24 m               3.6e-5 m
================================  ===================  ===================

Setup and hold are those of sign-off (``signoff-pair3``, equal in ``signoff-rel1``); the
convergence figure is the largest head difference from the converged solution at one lane.
