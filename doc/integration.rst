=============================
Sapote-HNS integration notes
=============================

``hns`` is a flat hard block of 2,551.68 x 1,701.00 um in IHP SG13G2, with one solver lane and four
kit SRAMs. It uses Metal1 to TopMetal1. TopMetal2 is left to the chip grid, and the block has no
shape on it. The figures below come from layout ``pair3`` and its whole sign-off run
``signoff-rel1`` (``runs/release.rst``), unless a figure names another run.

Views
=====

``make views`` writes every view to ``build/hns/views/`` from the routed database
``build/hns/final.odb``. The LEF abstract and the three Liberty models are also committed in
``views/`` (``make copy-views``), and sign-off checks that they equal a fresh build.

==========================  ===========================================================
File                        Contents
==========================  ===========================================================
``hns.gds``                 layout with filler cells, the ``final.gds`` that sign-off reads
``hns.lef``                 abstract: pins, and obstructions over the die on Metal1 to TopMetal1
``hns.v``                   routed netlist without fill and antenna cells
``hns_physical.v``          routed netlist with every cell and the supply connections
``hns_slow.lib``            timing model at 1.08 V, 125 C
``hns_typical.lib``         timing model at 1.20 V, 25 C
``hns_fast.lib``            timing model at 1.32 V, -40 C
``hns_CORNER.spef``         parasitics of the routed layout for each model
``sdc/MODE.sdc``            constraints of func, shift and mbist, resolved on the routed netlist
==========================  ===========================================================

The signal pins lie on Metal3 at the east edge and on Metal2 at the north and south edges. VDD and
VSS each have six ports on TopMetal1 with three 20 x 20 um shapes each, one on every tap point of
the power section below.

Each timing model is written in a session of its own, from the func constraints without the port
driving cells, so the fast model keeps the fast clock-to-output delays and no driver is counted
twice at the top. Setup and hold in the models keep the block's derates for on-chip variation, while
the delay arcs and the clock tree paths carry none, so that the top's own derates apply to them.
Neither holds clock uncertainty.

Note that a reset pin is modelled as a setup check against a full period of its clock at the
block's port. The block's own constraints bound the release of each reset to 7.8 ns without clock
latency, and the top must keep that bound. At the slow corner the model alone allows the release
1.36 ns later than the bound for core_rst_n, and 32.5 ns later for ring_rst_n (run ``views-rc1``,
``runs/views.rst``; not measured again on ``pair3``).

The GDS holds no metal density fill. The parasitics of every model come from the kit's nominal
extraction rules with the via resistances of the technology LEF, and their capacitance is scaled
1.12 times for the slow model and 0.88 times for the fast one, as sign-off scales it. Timed on the
sign-off run's own parasitics, the block differs from the models by at most 0.042 ns (slow,
a scan output) and 0.035 ns (typical and fast, the hold of load_tvalid), so a top should keep that
much margin on the block's ports (``runs/views.rst``). The written constraints
resolve each port budget against one register clock pin (``-reference_pin``) whose arrival lies
nearest the mean at the slow corner.

Pins
====

=======================================================  ===========  =====================================
Ports                                                    Edge         Clock and external delay
=======================================================  ===========  =====================================
valve_*, sense_*, step_strobe                            east         core_clk, 5.1 ns in and out
load_*                                                   north        core_clk, 3.5 ns in and out
ring_*, mbist_*, scan_in[15], scan_out[15]               south        under the hub column, ring_clk, 16 ns
scan_in[14:0], scan_out[14:0]                            south        below their chains, shift mode, 16 ns
core_clk, core_rst_n, scan_en, test_mode                 south        near x = 1,026 um
=======================================================  ===========  =====================================

Every stream port is registered beside its pin, so the east ports can meet the neighbour's
unregistered ports. Ports are specified in ``interface.rst``.

=================================  ===========================  ===========================
Ports                              func and mbist               shift
=================================  ===========================  ===========================
valve_*, sense_*, step_strobe      5.1 ns of 7.8125 ns          5.1 ns of 40 ns
load_*                             3.5 ns of 7.8125 ns          3.5 ns of 40 ns
ring_*, mbist_done, mbist_fail     16 ns of 40 ns (ring_clk)    16 ns of 40 ns
scan_in*, scan_out*                not timed (static)           16 ns of 40 ns (core_clk)
=================================  ===========================  ===========================

Each figure is the external delay that the block leaves to the neighbour on both input and output,
with a sg13g2_buf_4 driver and 20 fF of load at every port. The resets are timed by their
set_max_delay of 7.8 ns alone (see Views).

Clocks
======

=========  ===========================  ==================================  ===========================
Clock      Period                       Insertion delay, slow / typ / fast  Note
=========  ===========================  ==================================  ===========================
core_clk   7.8125 ns (func, mbist)      1.97 / 1.23 / 0.82 ns               skew 0.23 ns at slow
core_clk   40 ns (shift)                as above                            scan shift at 25 MHz
ring_clk   40 ns                        0.50 / 0.32 / 0.22 ns               asynchronous to core_clk
=========  ===========================  ==================================  ===========================

The insertion delays are the sign-off run's mean clock arrivals at the registers (run
``signoff-pair3``). The latest core_clk register sits 2.05 ns behind the pin at the slow corner and
the earliest 1.74 ns (``make clock-check``), so a top that balances its own flops to the block
should aim at the mean and allow for 0.31 ns of spread.

Resets and modes
================

Both resets assert asynchronously and are released through two-flop synchronizers in each domain.
Each must be held for at least 16 ring_clk periods (640 ns). test_mode may change only while both
resets are asserted.

=========  =========  =======  ==========
Mode       test_mode  scan_en  mbist_mode
=========  =========  =======  ==========
func       0          0        0
shift      1          1        0
mbist      0          0        1
=========  =========  =======  ==========

Scan
====

Sixteen chains run from scan_in[k] to scan_out[k]. Chains 0 to 14 hold the core_clk flip-flops,
1,503 or 1,504 each, and chain 15 holds the 172 ring_clk flip-flops (``make scan-check``, layout
``pair3``). No chain inverts. In shift,
both clocks run at 25 MHz, and the SRAM enables are held low. ``make scan-check`` traces and shifts
every chain of a netlist.

Memory BIST
===========

mbist_mode starts March C- on both ports of every SRAM. mbist_done rises on ring_clk when the run
ends, with mbist_fail high if any SRAM failed, and the register MBIST_FAIL names the failing macros
(``interface.rst``). A run takes about 10,300 core_clk cycles.

Power
=====

VDD and VSS each have six pins on TopMetal1, three on the north and three on the south edge, each
a 20 x 20 um square at the end of a 20 um TopMetal1 strap. The chip grid must land on all of them.

======  =====================================  =====================================
Net     x of the three straps at a tap (um)    Taps
======  =====================================  =====================================
VDD     348.28, 409.88, 471.48                 W/6, north and south
VDD     1,198.84, 1,260.44, 1,322.04           W/2, north and south
VDD     2,049.40, 2,111.00, 2,172.60           5W/6, north and south
VSS     379.08, 440.68, 502.28                 W/6, north and south
VSS     1,229.64, 1,291.24, 1,352.84           W/2, north and south
VSS     2,080.20, 2,141.80, 2,203.40           5W/6, north and south
======  =====================================  =====================================

The workload draws 165.8 mW at the typical corner, 138 mA a rail and about 23 mA a tap on average
(173 mA a rail and 29 mA a tap at 1.25 times); a single tap strap carries up to 11.2 mA in the
stand-in's solution. The block's own static drop at that power is 0.32% of 1.2 V in the sign-off
run and 0.37% in the electromigration stand-in, whose rails keep their resistance. The
Statement of Work's 2% at 1.25 times peak power is shared with the chip grid, since the drops add,
and the block's limit is 1.6%: the block takes at most 0.37% x 1.25 = 0.46%, which leaves 1.54%
of 1.2 V (18 mV) for the chip grid up to the taps.

Keep-outs
=========

The block has no keep-out for the chip. TopMetal2 is free over the whole block and belongs to the
chip grid, which must land on the twelve tap ports on TopMetal1. The LEF obstructs Metal1 to
TopMetal1 over the die, so a top routes over the block on TopMetal2 alone.

What was run
============

On layout ``pair3`` (commit 3284cba of the RTL) the whole sign-off run ``signoff-rel1`` passed,
and the own checks of the floorplan, clock tree, typical-corner timing, views, scan shift,
four-state reset, gate-level BIST with stuck bits, equivalence of the routed netlist and
convergence were run (``runs/release.rst``). The electromigration judgement on the sign-off run's
own currents fails for its solver's pin model (``runs/em.rst``), and its stand-in passes. The kit's extra DRC rules ran
once on ``pair3`` and found no violation (``runs/drc_extra.rst``). Not run: any simulation of the
block inside a top, a top's flat timing with these views, the kit's density rules, and the reset
arcs' read-back on ``pair3``.


Three-lane derivative
=====================

The derivative ``hns3`` is integrated like ``hns``, with the differences below. Its views are
written by ``make views DESIGN=hns3`` into ``build/hns3/views/`` (GDS with the three lanes' layouts,
LEF, Liberty and SPEF per corner, netlists, SDC per mode). They are not committed, and the lane's
LEF and Liberty in ``views/hns3_lane*`` serve only the top's own flow.

The outline is 4,536.00 x 3,054.24 um (3,024.00 um high at the RTL freeze; the edge strips grew
for the top's drop, ``doc/spec.rst``). The top ports, their edges, clocks and budgets are those of
``hns`` with two exceptions. core_clk stands on the east edge beside the middle lane band
(y about 1,527 um), and scan_in and scan_out are 45 bits wide, one bit a chain: bits 0 to 38 are
the lanes' chains (lane k on 13k to 13k + 12), 39 to 43 the hub's core chains, all on core_clk, and
44 the ring_clk chain. core_clk and ring_clk are clock pins (USE CLOCK) in the LEF.

Each rail has six pins on TopMetal1 on the edge ring, three on each of the north and south edges.

======  ==================================  =====================  ==========================
Net     x of the pin (um)                   y (um)                 Size (um)
======  ==================================  =====================  ==========================
VDD     696 to 756, 2,208 to 2,268,         1 to 28 and            60 x 27
        3,720 to 3,780                      3,026.24 to 3,053.24
VSS     756 to 816, 2,268 to 2,328,         30 to 57.5 and         60 x 27.5
        3,780 to 3,840                      2,996.74 to 3,024.24
======  ==================================  =====================  ==========================

The chip grid must land on all twelve. With three lanes the block draws about three times the
current of ``hns``, about 80 mA a tap at 1.25 times peak. The block's own drop takes 1.1% in the
top and 0.5% in a lane of the 1.6% at the workload, so the chip grid's share up to the taps is
the same as for ``hns`` only if the block stays inside its shares (``runs/em3.rst`` gives the flat
figures). TopMetal2 belongs to the chip grid. The top routes signals on TopMetal1 in the hub column
only, never over a lane.

In shift, core_rst_n bypasses every reset synchronizer; the tester drives it within 2 ns of
core_clk's edge (an input delay of 0 to 2 ns against the shift clock), and it is timed for recovery
and removal at every flip-flop. In func and mbist it keeps the crossing bound of 7.8 ns, as in
``hns``.

The sign-off command times the top against the lane's Liberty, so the top's Liberty holds the
lanes' arcs only as far as their views do. Flat timing across both levels is the project's own
check (``make flat-timing DESIGN=hns3``, ``runs/checks3.rst``).
