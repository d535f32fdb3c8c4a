Electromigration
================

``scripts/em_check.py`` reads the current files of a static IR analysis (``VDD.current.csv`` and
``VSS.current.csv``), scales every current by 1.25 and holds each supply wire and via to 35% of the
technology LEF's DC limit (50% derating, 70% of that). Wire widths come from the routed DEF and the
cells' and SRAMs' supply pins. On the sign-off run's currents it passes at half the current
(``--scale 0.5``, worst ratio 0.861) and fails without the cell views (no supply pins to match).

Sign-off run's currents
-----------------------

Run on ``signoff-rc1`` (layout ``rc1``, commit 2d2871d, the same layout as ``pdnfix``),
``make em-check-signoff``::

  Metal1             0.350   1.097  VSS (1413.530, 34.020) to (1413.790, 34.020), 0.1351 mA on 0.44 um
  Metal1 pins        0.350   1.723  VSS (1432.125, 34.020) to (1432.215, 34.445), 0.1206 mA on 0.25 um
  Metal5             0.700   0.431  VSS (1361.660, 34.995) to (1400.920, 34.995), 1.4480 mA on 6 um
  TopMetal1          5.250   0.113  VSS (1352.840, 15.000) to (1352.840, 25.000), 9.5290 mA on 20 um
  Metal1: 6 segments over the limit, 6 of them with less than half their current passing on at one end
  Metal1 pins: 26 segments over the limit, 24 of them with less than half their current passing on at one end
  worst ratio 1.723: FAIL

The Metal1 figures are not those of the layout. The rail segment at x = 1,413.5 um carries 135 uA,
while all 24 cells on that rail between x = 1,395 and 1,450 um draw 38 uA together, and the
segments on either side carry under 1 uA. The solver models a cell's supply pin as a node joined to
the centre of every rectangle of the pin by a fixed 1 mOhm connection, and its current file lists
wires and vias only. A sg13g2 cell's supply pin is its rail rectangle plus fingers that stand on
the rail at several places (a flip-flop has four), so the pin model shorts the rail across each
cell. The rail then conducts far better than its metal in the solver, draws lateral current from
the Metal5 and TopMetal1 grid near the taps, and passes it through the short rail pieces between
cells, which are the segments over the limit.

Stand-in
--------

``make em-check`` solves the same grid again (``scripts/grid_currents.tcl``, the place and route
tool's static IR solver) on the routed DEF, with the sign-off run's instance powers
(``power/instances.tsv``, 140.3 mW), the layout's 18 tap pins per net as sources and the technology
LEF's resistances, but from a copy of the cell LEF whose supply pins keep only their rail rectangle
(``scripts/rail_pins_lef.py``: 168 rail rectangles kept, 514 fingers dropped). Each cell then meets
its rail at one point and the rail keeps its own resistance. Run on layout ``rc1``::

  grid: 274966 instance powers, 140.3 mW
  Worstcase IR drop: 4.55e-03 V    Percentage drop  : 0.38 %     (VDD)
  Worstcase IR drop: 3.96e-03 V    Percentage drop  : 0.33 %     (VSS)
  Metal1             0.350   0.399  VSS (1352.840, 26.460) to (1404.700, 26.460), 0.0492 mA on 0.44 um
  Metal4             0.700   0.113
  Metal4 pins        0.700   0.114  (VDDARRAY! of the coefficient SRAM)
  Metal5             0.700   0.447  VSS (1360.820, 34.020) to (1401.340, 34.020), 1.5030 mA on 6 um
  TopMetal1          5.250   0.113
  Via1 to Via4       0.140   0.138
  TopVia1            0.490   0.047
  worst ratio 0.447: PASS

==========================  =========================  ==========================
Figure                      sign-off run's currents    stand-in (rail pins only)
==========================  =========================  ==========================
Metal1 rails                1.097                      0.399
Metal1 pin segments         1.723                      none (pins on the rail)
Metal5                      0.431                      0.447
Vias, worst                 0.188                      0.138
Static IR drop, worst net   0.28%                      0.38%
==========================  =========================  ==========================

The worst Metal1 rail of the stand-in lies next to the W/2 tap at the south edge and carries the
lateral current that the rails share with the Metal5 straps there. The stand-in's IR drop is a
little higher than the sign-off run's, since the rails keep their resistance, and stays far under
the 1.6% limit.

A grid with TopMetal1 straps at half the pitch, which doubles the rail via stacks, was tried on its
placement before the pin model was understood. Its worst Metal1 figure in the sign-off solver's pin
model rose from 0.95 to 1.13, because the worst places follow the cells rather than the stacks, so
the grid was kept.

Not done: the stand-in's own model still joins each SRAM's supply pin rectangles through 1 mOhm
connections, which matches the macros' own internal grid only roughly.

Tap model
---------

Sign-off's power sources model each tap as three TopMetal1 points. The LEF abstract (``views/hns.lef``,
``make views``) gives each tap one port of three 20 x 20 um TopMetal1 rectangles, one on each strap of
the tap's group, and each of the 36 points lies at the centre of exactly one rectangle, which holds
no other point (``make views-check``). The model therefore matches the pins, and IR and the stand-in
were not rerun with one point a tap.

Layout with the pair solve
--------------------------

The tool row was tried again with the sign-off command at version 1.6d. On the currents of run
``so-ir`` (layout ``rc1``) it gives the same figures as before (Metal1 pin segments 1.723). On layout
``pair3``, whose workload power is 165.8 mW, ``make em-check-signoff`` on the currents of run
``signoff-pair3`` gives Metal1 rails 1.607 and pin segments 2.720, again at places where less than
half of a segment's current passes on at one end. The stand-in (``make em-check``) on the same
instance powers passes:

==========================  =========================  ==========================
Figure (``pair3``)          sign-off run's currents    stand-in (rail pins only)
==========================  =========================  ==========================
Metal1 rails                1.607                      0.400
Metal1 pin segments         2.720                      none (pins on the rail)
Metal5                      0.514                      0.521
Vias, worst                 0.233                      0.148
Static IR drop, worst net   0.32%                      0.37%
==========================  =========================  ==========================
