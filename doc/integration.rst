=============================
Sapote-HNS integration notes
=============================

``hns`` is a flat hard block of 2,551.68 x 1,701.00 um in IHP SG13G2, with one solver lane and four
kit SRAMs. It uses Metal1 to TopMetal1. TopMetal2 is left to the chip grid, and the block has no
shape on it. The figures below come from layout ``rc1`` and its whole sign-off run ``signoff-rc2``
(``runs/signoff_rc.rst``).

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
``runs/views.rst``).

The GDS holds no metal density fill. The parasitics of every corner come from the flow's one
nominal set of extraction rules, with the via resistances of the technology LEF. Timed on the
parasitics of the sign-off run instead, the block's north outputs switch up to 0.20 ns later than
the slow model gives and 0.06 ns earlier than the fast model gives (0.03 ns at the typical corner),
so the slow model is optimistic for setup and the fast one for hold by about those amounts (run
``views-rc1``). The written constraints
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

Clocks
======

=========  ===========================  ==================================  ===========================
Clock      Period                       Insertion delay, slow / typ / fast  Note
=========  ===========================  ==================================  ===========================
core_clk   7.8125 ns (func, mbist)      1.86 / 1.18 / 0.79 ns               skew 0.28 ns at slow
core_clk   40 ns (shift)                as above                            scan shift at 25 MHz
ring_clk   40 ns                        0.48 / 0.31 / 0.21 ns               asynchronous to core_clk
=========  ===========================  ==================================  ===========================

The insertion delays are the sign-off run's mean clock arrivals at the registers. A top that
balances its own flops to the block should allow for them.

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
1,379 or 1,380 each, and chain 15 holds the 172 ring_clk flip-flops. No chain inverts. In shift,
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

The workload draws 140.3 mW at the typical corner, 117 mA a rail and about 19.5 mA a tap on
average; a single tap strap carries up to 9.5 mA. The block's own static drop at that power is
0.28% of 1.2 V in the sign-off run and 0.38% in the electromigration stand-in, whose rails keep
their resistance. The 2% limit at 1.25 times peak power is shared with the chip grid, since the
drops add: the block takes at most 0.38% x 1.25 = 0.48%, which leaves 1.5% of 1.2 V (18 mV) for the
chip grid up to the taps.
