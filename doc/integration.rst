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
with a sg13g2_buf_4 driver and 20 fF of load at every port. In func and mbist the resets are
timed by their set_max_delay of 7.8 ns alone (see Views).

In shift, test_mode passes each reset pin past its synchronizer straight to the flip-flops of its
own clock, so the tester must drive core_rst_n within 0 to 2 ns after core_clk's edge and
ring_rst_n within 0 to 2 ns after ring_clk's edge. Both are timed as inputs of that clock at
25 MHz, for recovery and removal at every flip-flop. Where a reset reaches a flip-flop of the other
clock, the crossing bound of 7.8 ns stays and counts from the edge.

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

The derivative ``hns3`` is a hard block of 4,536.00 x 3,024.00 um in IHP SG13G2. Three hardened
copies of the lane ``hns3_lane`` lie in bands stacked north to south, each with its four kit SRAMs,
and the hub column holds the stream ports, the register ring and the BIST controller at the east
edge. It uses Metal1 to TopMetal1 and has no shape on TopMetal2, which is left to the chip grid.
It is integrated like ``hns``, with the differences below.

Views of the derivative
-----------------------

``make views DESIGN=hns3`` writes every view to ``build/hns3/views/`` from the routed top
``build/hns3/final.odb`` and the lane's views in ``build/hns3_lane/views/``, which ``make views
DESIGN=hns3_lane`` writes first. The LEF abstract and the three Liberty models are also committed
in ``views/`` (``make copy-views DESIGN=hns3``), and sign-off checks that they equal a fresh build.

==============================  ===============================================================
File                            Contents
==============================  ===============================================================
``hns3.gds``                    layout of the whole block: the top with filler cells, and each lane with its cells and SRAMs
``hns3.lef``                    abstract: pins, core_clk and ring_clk as clock pins, and obstructions over the die on Metal1 to TopMetal1
``hns3.v``                      routed netlist of the top without fill and antenna cells, each lane an instance of ``hns3_lane``
``hns3_physical.v``             routed netlist of the top with every cell and the supply connections
``hns3_lane.v``                 routed netlist of the lane without fill and antenna cells
``hns3_lane_physical.v``        routed netlist of the lane with every cell and the supply connections
``hns3_slow.lib``               timing model at 1.08 V, 125 C
``hns3_typical.lib``            timing model at 1.20 V, 25 C
``hns3_fast.lib``               timing model at 1.32 V, -40 C
``hns3_CORNER.spef``            parasitics of the top's nets for each model
``hns3_lane_CORNER.spef``       parasitics of one lane for each model, to be read on every lane instance
``sdc/MODE.sdc``                constraints of func, shift and mbist, resolved on the routed top netlist
==============================  ===============================================================

The top's own GDS holds the lane as it stood when the top was streamed. The view takes the lane's
cells from ``build/hns3_lane/final.gds`` instead, so that the GDS holds the lane that the lane's
netlists and parasitics describe, and the merge stops if a kit cell or via differs between the two
files. ``make views-check DESIGN=hns3`` reads the GDS back: its outline is the abstract's, every
pin of the abstract has a label, each lane lies where the routed DEF places it, and the lane cell
equals the lane's own GDS.

The models are written from the session that flat timing uses, one corner a session: the routed
netlists of the top and the lane linked as one design, the flow platform's cell Liberty and the
kit's SRAM Liberty, which sign-off reads, and both levels' parasitics extracted by OpenRCX, the
lane's on each of the three lanes. The constraints are those of func without the port driving
cells. The clock tree paths therefore include the lanes' own trees, and the scan ports of chains 0
to 38 are timed to and from the lanes' own flip-flops. ``hns3_CORNER.spef`` is the top's SPEF of that
session. ``make views-check DESIGN=hns3`` reads each model back against flat timing at its corner,
and each of the 50 figures of a corner must lie within 5 ps of the model. The hand-off views of
``hns`` and of the lane are written on the router's own extraction with the kit's cell Liberty, as
released. Inside the lane that reads up to 0.26 ns of setup worse than sign-off does
(``runs/flat_gap.rst``); what it does to the hold arcs at the lane's ports was not measured.

Pins of the derivative
----------------------

===================================================  ============================  ===========================
Ports                                                Edge                          Clock and external delay
===================================================  ============================  ===========================
valve_*                                              east, y 1,776 to 1,832 um     core_clk, 5.1 ns
step_strobe                                          east, y = 1,527 um            core_clk, 5.1 ns
core_clk                                             east, y = 1,515 um            clock, 7.8125 ns
sense_*                                              east, y 1,192 to 1,248 um     core_clk, 5.1 ns
load_*                                               north, x 4,209 to 4,371 um    core_clk, 3.5 ns
ring_*, mbist_*, scan_in[44], scan_out[44]           south, x 4,367 to 4,524 um    ring_clk, 16 ns
core_rst_n, test_mode, scan_en, scan_*[43:0]         south, x 4,208 to 4,367 um    core_clk, 16 ns (shift)
===================================================  ============================  ===========================

The signal pins lie on Metal3 at the east edge and on Metal2 at the north and south edges. Each
figure is the external delay left to the neighbour on both input and output, with a sg13g2_buf_4
driver and 20 fF of load at every port, as for ``hns``. core_clk enters beside the middle lane band
and feeds the three lanes' clock pins and the hub. scan_in and scan_out are 45 bits wide, one bit a
chain. Bits 0 to 38 are the lanes' chains (lane k on 13k to 13k + 12), 39 to 43 the hub's core
chains, all on core_clk, and bit 44 the ring_clk chain.

In shift, both reset pins bypass every reset synchronizer, the hub's and the lanes'. As for
``hns``, the tester must drive core_rst_n within 0 to 2 ns after core_clk's edge and ring_rst_n
within 0 to 2 ns after ring_clk's edge, and both are timed for recovery and removal at every
flip-flop of their own clock. The lane's own constraints take its core_rst_n pin at 0 to 4.5 ns
after the shift clock's edge, the tester's 2 ns and up to 2.5 ns of the top's wire. In func and
mbist both resets keep the crossing bound of 7.8 ns.

=========  ===========================  ===============================================
Clock      Period                       Earliest to latest register, slow / typ / fast
=========  ===========================  ===============================================
core_clk   7.8125 ns (func, mbist)      2.18-2.61 / 1.43-1.72 / 1.00-1.23 ns
ring_clk   40 ns                        0.39-0.41 / 0.24-0.26 / 0.17-0.18 ns
=========  ===========================  ===============================================

The insertion delays are those of flat timing in the models' read-back, over the registers of the
hub and of all three lanes, and they move with the layout. The models' clock tree paths agree
with them within 3 ps.

Power of the derivative
-----------------------

VDD and VSS each have six pins on TopMetal1, three on each of the north and south edges. Each pin
is a landing on the net's bar of the edge ring, which runs along the whole edge (VDD outside, 1.0
to 20.0 um from the die edge, VSS inside, 22.0 to 44.5 um). The pins of a tap pair are centred on
W/6, W/2 and 5W/6 of the die width, VDD west of the centre and VSS east of it.

======  =============================================  ================================  ===========
Net     x of the pins (um)                             y (um)                            Size (um)
======  =============================================  ================================  ===========
VDD     696 to 756, 2,208 to 2,268, 3,720 to 3,780     1 to 20 and 3,004 to 3,023        60 x 19
VSS     756 to 816, 2,268 to 2,328, 3,780 to 3,840     22 to 44.5 and 2,979.5 to 3,002   60 x 22.5
======  =============================================  ================================  ===========

The chip grid must land on all twelve. The sign-off drop analysis feeds each pin at three points
20 um apart across its width, on the middle of its bar. With three lanes the block draws about
three times the current of ``hns``, about 80 mA a tap at 1.25 times peak power. The drops of the
top and the lanes add to the chip grid's (``runs/em3.rst`` gives the flat figures).

TopMetal2 is free over the whole block and belongs to the chip grid. The top routes signals on
TopMetal1 in the hub column only, never over a lane, and the LEF obstructs Metal1 to TopMetal1
over the die, so a top routes over the block on TopMetal2 alone.

The sign-off command times the top against the lane's Liberty, so the top's models hold the lanes'
arcs only as far as the lane's views do. Flat timing across both levels is the project's own check
(``make flat-timing DESIGN=hns3``, ``runs/checks3.rst``).
