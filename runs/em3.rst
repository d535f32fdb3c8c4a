Flat IR drop and electromigration of the three-lane derivative
==============================================================

Neither level's own sign-off run sees the current that the six taps feed into the three lanes,
because the top's run takes each lane as its abstract and the lane's run takes its own pins as
ideal sources. ``make flat-em`` (``tools/em3.mk``) therefore solves the whole die as one grid.
``scripts/flat_grid.py build`` writes a flat DEF from the top's routed DEF and the lane's, placed
at each of the three lane instances. A lane shape that lies inside a top shape of the same net and
layer is the same metal and is left out, which drops the lanes' TopMetal1 straps under the top's
coincident straps (312 of them). It also adds a zero-power probe cell every 40 um on each lane
strap, whose pin voltage the solver reports, and writes every level's instance powers and the
outlines of the lanes, the edge strips and the hub. The layout tool's solver
(``scripts/grid_currents.tcl``) then solves VDD and VSS at the workload with each cell meeting its
rail at one point, with the taps of the top's ``[power]`` table as 10 um sources on TopMetal1.
``flat_grid.py ir`` judges the drop by share and ``scripts/em_check.py`` judges every supply wire
and via at 1.25 times the current against 35% of the technology LEF's DC limits, with its worst
ratio by region.

===========================  ==================================================================
Share (at the workload)      Measured as
===========================  ==================================================================
Top, 1.1%                    worst drop at a probe on a lane pin, and at a cell pin of the hub
Lane, 0.5%                   worst drop at a lane's cell pin less that at the probe nearest it
All, 1.6%                    worst drop at any cell pin
===========================  ==================================================================

At 1.25 times peak the same figures are judged against 1.375%, 0.625% and 2%, so one solve at
the workload serves both. Until the sign-off runs of ``hns3`` and ``hns3_lane`` give instance
powers, the released run's power stands in. Its 165.8 mW over the instances of the released layout
at the same stage (physical cells left out) gives a power per instance, 0.997 uW at the final stage
and 1.045 uW at placement, which each level gets times its count of instances, shared among them by
each master's mean power in the released run. That scales the released block by its cell count,
as the plan's estimate of about 0.46 W does.

Both levels routed
------------------

The lane's ``final.def`` of 09:32 (sha256 40ffb120) and the top's ``final.def`` of 09:43 (sha256
992bcb2a), with the stand-in power at the final stage (144.9 mW a lane, 32.1 mW in the hub,
466.7 mW in all) and the taps of ``signoff/hns3.toml``. ``make flat-em`` fails on the top's share
at the hub's rails, and electromigration passes. ``make flat-em-bad`` (edge bars at 6 um) passes,
since the check fails there at 1.242.

=====================================  ============  ============  ========
IR drop, worst, % of 1.2 V              VDD           VSS           Limit
=====================================  ============  ============  ========
Top, taps to lane pins                 0.953         0.986         1.1
Top, taps to hub rails                 1.075         1.147         1.1
Lane 0 (north), pins to cells          0.259         0.239         0.5
Lane 1 (middle), pins to cells         0.124         0.174         0.5
Lane 2 (south), pins to cells          0.224         0.272         0.5
All, taps to cells                     1.075         1.147         1.6
=====================================  ============  ============  ========

======================  ===========  ===========  ===============================================
Layer                   As drawn     Bars 6 um    Worst place, as drawn
======================  ===========  ===========  ===============================================
Metal1                  0.462                     lane 0, VSS rail at y = 2952.2
Metal4 (SRAM pins)      0.257                     lane 0, VSS! of the coefficient SRAM
Metal5, edge strips     0.635        1.201        north, VDD bridge beside the 5W/6 tap, 10.7 mA
Metal5, lanes 0 and 2   0.566/0.626  1.056/1.169  beside the 5W/6 tap, 1.9 and 2.1 mA on 6 um
Metal5, lane 1          0.128        0.131        rail stack pad at x = 796
TopMetal1               0.512        1.242        north VSS bar at the W/2 tap, 37.6 mA on 17.5 um
Via1 to Via4            0.187                     lane 2, rail stack at (2328.5, 71.8)
TopVia1                 0.267                     north VDD bridge array at the 5W/6 tap
Worst ratio             0.635 PASS   1.242 FAIL
======================  ===========  ===========  ===============================================

The routed figures follow those of the placed top below within 0.06%, so the variants there
still tell how much the straps need.

Run on the layouts in progress
------------------------------

The lane's routed ``final.def`` of 09:06 (sha256 d0b0c521) and the top's placed ``place.def`` of
09:16 (sha256 638c2801), which holds the top's grid and the placed hub but no routing and no clock
tree. Power is the stand-in, 147.9 mW a lane and 33.0 mW in the hub, 476.6 mW in all::

  make flat-em EM3_TOP_DEF=build/em3/in1/top_place2.def EM3_LANE_DEF=build/em3/in1/lane_final.def \
    EM3_RELEASED_POWER=build/signoff-rel1/power/instances.tsv \
    EM3_RELEASED_TOP_DEF=build/pair3/place.def EM3_RELEASED_LANE_DEF=build/pair3/final.def

  VSS  top, taps to lane pins        12.18  1.015     1.10    1.269  lane u_hns.gen_hard_lane[1].u_lane pin at (2893.0, 1524.4)
  VSS  top, taps to hub rails        14.48  1.207     1.10    1.509  rebuffer1287 at (4209.4, 1901.3)  OVER
  IR drop: FAIL
  Metal5     0.700   0.660   VDD (3739.680, 2978.320) to (3739.680, 3004.020), 11.09 mA on 30 um
  worst ratio 0.660: PASS

=====================================  ============  ============  ========
IR drop, worst, % of 1.2 V              VDD           VSS           Limit
=====================================  ============  ============  ========
Top, taps to lane pins                 0.980         1.015         1.1
Top, taps to hub rails                 1.077         1.207         1.1
Lane 0 (north), pins to cells          0.268         0.291         0.5
Lane 1 (middle), pins to cells         0.154         0.158         0.5
Lane 2 (south), pins to cells          0.228         0.279         0.5
All, taps to cells                     1.077         1.207         1.6
=====================================  ============  ============  ========

======================  =====  ===============================================================
Layer                   Ratio  Worst place
======================  =====  ===============================================================
Metal1                  0.494  lane 0, VSS rail at y = 2952.2 near the W/2 tap, 0.061 mA
Metal4 (SRAM pins)      0.268  lane 0, VSS! of the coefficient SRAM at x = 3779.3
Metal5                  0.660  north strip, VDD bridge beside the 5W/6 tap, 11.1 mA on 30 um
Metal5 in a lane        0.649  lane 2, VSS strap at (3772.5, 79.4) beside the 5W/6 tap, 2.2 mA
TopMetal1               0.525  north strip, VSS bar at the W/2 tap, 38.6 mA on 17.5 um
Via1 to Via4            0.177  lane 0, rail stack at (4021.9, 2853.9)
TopVia1                 0.277  north strip, VDD bridge array at the 5W/6 tap, 11.1 mA on 102 cuts
======================  =====  ===============================================================

Electromigration passes with the ring as drawn, and the lanes' Metal5 beside the taps, which the
design review expected at about 1.44 without a ring, stands at 0.649. The middle lane's worst
Metal5 is 0.132, so the ring carries the spreading that the outer lanes would otherwise see.

The top's share fails at the hub's rails and is nearly used up at the lanes' pins. About 7 mV of
the 12.2 mV at the lane pins is lost along the edge bars between two taps (a lane pin at the strip
midway between the W/2 and 5W/6 taps is at 7.7 mV on VDD and 8.7 mV on VSS, one at a tap at
0.9 to 2.0 mV), and the rest along the 1.5 mm of 10 um strap to the middle of the die. The bars
already fill the strips, so the straps are the lever. Two variants of the top's DEF, made in copies
and run the same way, show how much:

===============================================  ===========  ===========  ==========
Top's TopMetal1 straps                           Lane pins    Hub rails    EM worst
===============================================  ===========  ===========  ==========
10 um, as drawn                                  1.015        1.207        0.660
20 um in the hub column, 10 um over the lanes    1.015        1.085        0.660
20 um everywhere, centred on the lanes' pins     0.724        1.000        0.744
===============================================  ===========  ===========  ==========

The hub column's straps need at least 20 um to bring the hub's rails under 1.1%, with 0.015% to
spare. Straps of 20 um over the lanes as well (the lanes' pins stay 10 um, and TopMetal1 carries
no signal there, so the gap to the other net's pin is 25 um) leave 0.38% of the top's share, at
the cost of more current through the VDD bridges at the taps (0.744).

As a check of the flat lane share, the middle lane's final DEF alone, with its own pins as ideal
sources and the same stand-in power, gives 0.15% on both nets, as the flat figure for lane 1
(0.154% and 0.158%) does. The outer lanes' higher figures (0.27% to 0.29%) come from the lateral
current that their Metal5 still carries beside the taps.

Ring without its width
----------------------

``make flat-em-bad`` draws every east to west wire of the top's edge strips in a copy at
``EM3_BAD_RING_UM`` and passes only when the electromigration check fails there. At 6 um, the
width of a lane's Metal5 strap, it fails as the design review's case D4 expects, at the bars and in
the outer lanes' Metal5 beside the taps. At 10 um, the width of an ordinary strap, the ring still
spreads enough to pass, though the worst drop, 1.602% on VDD, is over the whole limit.

==============================  ==========  ============  ============
Edge bars                       As drawn    10 um         6 um
==============================  ==========  ============  ============
TopMetal1 bars, worst           0.525       0.797         1.271
Metal5, lane 2 beside the tap   0.649       0.920         1.210
Metal5, lane 0 beside the tap   0.588       0.832         1.094
Metal5 bridges                  0.660       0.970         1.245
Worst ratio                     0.660 PASS  0.970 PASS    1.271 FAIL
IR drop, worst cell             1.207%      1.602%        2.07%
==============================  ==========  ============  ============

Not done
--------

- The instance powers are the stand-in until both levels have a sign-off run, and the top is at
  placement, without its routing, clock tree and hold buffers. The figures are estimates.
- The taps are the ``[power]`` points of ``signoff/hns3.toml`` as 10 um squares. Sources at a
  point crowd the current in the bar beside them, as the TopMetal1 rows show.
- A lane placed in a rotated orientation, or flipped with a rotated cell or a via with an offset,
  is refused rather than handled. All three lanes stand in N.
- The check's width of a wire in a crossing is that of the widest shape that holds it, so the
  short pieces where a strap crosses a bar are judged at the strap's width.

Sign-off powers, final layouts
------------------------------

``make flat-em DESIGN=hns3`` on the top of commit 4b82d1b and the lane's layout, with the instance
powers of the runs ``signoff-hns3`` and ``signoff-hns3_lane`` (38.6 mW in the top, 128.9 mW a lane,
425.2 mW in all)::

  VDD  top, taps to lane pins              10.81  0.901     1.10    1.126
  VDD  top, taps to hub rails              15.60  1.300     1.10    1.625  clock_root5433 at (4518.0, 1527.1)  OVER
  VSS  top, taps to hub rails              15.26  1.272     1.10    1.590  clock_root5433 at (4518.0, 1530.9)  OVER
  worst ratio 0.590: PASS

The top's share fails at the hub's rails beside the clock root, as the sign-off run's own drop of the
top does (2.63% there, with the lanes as abstracts). The worst cell of the die is at 15.6 mV, 1.30%
of the whole 1.6%, and every lane's own share stays under 0.38%.

Third round
-----------

``make flat-em DESIGN=hns3`` on the layouts of ``signoff-hns3-4`` (hub straps aligned and 20 um
wide, lanes with their input diodes) and that run's powers (425.5 mW, each lane 128.7 mW):

======================================  ==========  ==========  ========
Share                                   VDD         VSS         Limit
======================================  ==========  ==========  ========
Top, taps to the lanes' pins            0.900%      0.932%      1.1%
Top, taps to the hub's rails            1.225%      1.197%      1.1%
Lanes, pins to cells (worst lane)       0.233%      0.306%      0.5%
All, taps to cells                      1.225%      1.197%      1.6%
======================================  ==========  ==========  ========

The top's share fails at the hub's clock root by the east edge, as the sign-off run's ir does
(1.163% and 1.283% there); the whole stays within the Statement of Work's 1.6%, and the worst wire
or via stands at 0.590 of its electromigration limit. ``make flat-em-bad`` (edge ring drawn 6 um
wide) failed at 1.194 and so passed.

Fourth round
------------

``make flat-em DESIGN=hns3`` on the layouts of ``signoff-hns3-5`` (edge strips 15.12 um higher,
VDD bar 27 um with Metal5 under it, VSS bar 27.5 um, hub straps 28 um) and that run's powers
(424.7 mW, each lane 128.7 mW):

======================================  ==========  ==========  ========
Share                                   VDD         VSS         Limit
======================================  ==========  ==========  ========
Top, taps to the lanes' pins            0.854%      0.822%      1.1%
Top, taps to the hub's rails            1.025%      0.876%      1.1%
Lanes, pins to cells (worst lane)       0.208%      0.277%      0.5%
All, taps to cells                      1.025%      0.955%      1.6%
======================================  ==========  ==========  ========

Every share passes; the worst hub cell is the clock root by the east edge (4519.9, 1527.1). The
worst wire or via stands at 0.491 of its electromigration limit: a VDD Metal5 bridge of the south
strip at x = 2207.5 um beside the W/2 tap (8.3 mA on 30 um); the VSS bar carries 36.3 mA next to
that tap, 0.314 of its limit. ``make flat-em-bad`` (edge ring drawn 6 um wide) failed at 1.568 and
so passed. The flat figures of the top's share stand above the sign-off run's (0.691% and 0.901%),
since the flat grid takes the lanes' current through their own straps and rails, where the sign-off
run joins each lane's pins in one node.
