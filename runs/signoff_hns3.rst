Whole sign-off runs of the three-lane derivative
================================================

Both levels were judged by whole runs of the sign-off command with ``--record``, the lane first,
since the top's levels and LVS checks read the lane's own passing run. The figures are in
``runs/signoff.csv``.

=================  ===========  =======================  ==========================================
Run                Commit       Build                    Verdict
=================  ===========  =======================  ==========================================
signoff-hns3_lane  72dbb1e      ``build/hns3_lane``      SIGNOFF PASS, 29 checks
signoff-hns3       4b82d1b      ``build/hns3``           SIGNOFF FAIL, 28 passed, antenna failed, ir
                                                         open under its pending row
=================  ===========  =======================  ==========================================

The runs of the third round are in the section at the end.

The lane's layout is the one of the first whole runs. What changed before these runs was the
bench: both resets now start high and fall 1 ns in, so that the hub's and lanes' RTL assertions
beside a netlist see every register cleared, and directed cases catch the survivors that the
first runs left (``runs/bench3.rst``). An earlier whole run of the lane at commit 8336e53 passed
every check but mutants, which then passed too and failed only because its pending row was still
listed; the row was taken out and the lane run again.

Lane, ``signoff run signoff/hns3_lane.toml --record``::

  PASS  mutants      ... 96.667 % (at least 85), 29 of 30 caught
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  figures: ... setup_slack_ns=0.13888 hold_slack_ns=0.11555 ...
  SIGNOFF PASS hns3_lane: 29 passed; not applicable: frozen, levels, goals, faults, record

Top, ``signoff run signoff/hns3.toml --record``::

  FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: net1425 on Metal3 at
        u_hns.gen_hard_lane[1].u_lane/ld_data[6] (ratio 276.08, at most 200.00)
  PASS  crossings    14 of 14 items passed
  PASS  electrical   ...
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 2.495 % (at most 1.1), 29.9 mV at _28102_ (4524.48, 233.94)
        fail drop/VSS: 2.6337 % (at most 1.1), 31.6 mV at _42227_ (4221.35, 208.163)
  PASS  lvs          10 of 10 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed (26 of 30, control 17 of 20)
  PASS  levels       1 of 1 items passed
  figures: ... setup_slack_ns=0.1321 hold_slack_ns=0.079048 ...
  SIGNOFF FAIL hns3 (not signed off): 28 passed; failed: antenna; open: ir

The top's recorded power is now 425.2 mW where the first run gave 38.7 mW, because the lanes'
power is counted once their own run has passed. The drop is measured on the top's grid alone, with
the lanes as abstracts.

Runs between the whole runs
---------------------------

=================  ===============================================================================
Run                What it showed
=================  ===============================================================================
gs-lane, gs-top    ``--only gatesim`` at both levels with the bench's reset edge: every test passes
                   from every start state
top-ir             ``--only slack,electrical,ir,crossings,grid,routing`` on the layout with a
                   TopMetal2 mesh: ir 0.913%, crossings and electrical pass, routing fails on
                   supply wires above TopMetal1
top-drc            ``--only drc`` on the same layout: pass in 594 s, run alone
top-slack4         setup +0.182 ns after the ECO's upsizing of weak drivers on the failing path
top-q5             antenna (valve_u[322], 240) and a port without its buffer (ring_rst_n), which the
                   placement now holds
=================  ===============================================================================

A whole run of the top at commit b0dfec7 was stopped after its layout checks had failed on
antenna, electrical (slew and capacitance a few percent over) and the constraints' limit on a max
delay (the shift reset bound of 16 ns, above the locked 7.8 ns); each was mended for the run above
but the antenna.


Third round
-----------

Every level was rebuilt from the committed files on a new machine, and the changes of the third
round of ``runs/top.rst`` went in: a diode beside each lane input, the top reading the lane's
antenna areas on every layer, the hub's straps aligned and 20 um wide, core_rst_n timed against
the shift clock in shift, and the ECO stage's upsizing of held port buffers and 0.1 ns of hold.

===================  ===========  =========================================================
Run                  Commit       Verdict
===================  ===========  =========================================================
signoff-hns3_lane-2  e90f26a      SIGNOFF PASS, 29 checks; its GDS was later rewritten by a
                                  views check that reran the lane's ECO stage
signoff-hns3-2       17f140b      SIGNOFF FAIL: drc, lvs and levels, since no lane run had
                                  judged the rewritten lane GDS; antenna passes
signoff-hns3_lane-3  93e2485      SIGNOFF PASS, 29 checks, on the lane GDS as it stands
signoff-hns3-3       f476b69      SIGNOFF FAIL, 29 passed; ir failed at 1.163% / 1.283%
signoff-hns3-4       f914677      SIGNOFF OPEN, 29 passed; ir open under its pending row
===================  ===========  =========================================================

Lane, ``signoff run signoff/hns3_lane.toml --record`` (``signoff-hns3_lane-3``)::

  PASS  antenna      1 of 1 items passed
  PASS  slack        60 of 60 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  mutants      2 of 2 items passed   (29 of 30 caught)
  figures: ... power_mw=128.72 ... setup_slack_ns=0.25524 hold_slack_ns=0.089119 ...
  SIGNOFF PASS hns3_lane: 29 passed; not applicable: frozen, levels, goals, faults, record

Top, ``signoff run signoff/hns3.toml --record`` (``signoff-hns3-3``, then ``-4`` with the ir row)::

  PASS  antenna      1 of 1 items passed
  PASS  power        4 of 4 items passed
        note: each hns3_lane counts with the 128.7 mW of its own run
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.1633 % (at most 1.1), 14 mV at clkbuf_3_1_0_clock_hub5360 (4517.24, 1042.83)
        fail drop/VSS: 1.2829 % (at most 1.1), 15.4 mV at _29903_ (4510.31, 1500.92)
  PASS  drc          3 of 3 items passed
        note: black boxes, not checked inside: hns3_lane (passed in .../signoff/hns3_lane/report.json)
  PASS  mutants      2 of 2 items passed   (26 of 30, control 17 of 20)
  PASS  levels       1 of 1 items passed
  figures: ... power_mw=425.52 ... setup_slack_ns=0.15247 hold_slack_ns=0.061988 ...
  SIGNOFF FAIL hns3 (not signed off): 29 passed; failed: ir
  SIGNOFF OPEN hns3 (not signed off): 29 passed; open: ir                 (signoff-hns3-4)

In ``signoff-hns3-2`` the top's DRC looked inside the lane, whose run did not match its GDS, and
reported 3,072 off-grid Metal1 pin shapes of the kit's own SRAM cells (1,024 a lane); with the lane's
run on the same GDS the lane is a black box and the DRC passes.

Fourth round
------------

The top's edge strips grew by 15.12 um each (die 4,536.00 x 3,054.24 um), the VDD bar got Metal5
under it along its length and the hub's straps went to 28 um (``runs/top.rst``, fourth round). The
pending row of the top's drop was removed before the run. The lane was not rebuilt: its layout,
GDS and run ``signoff-hns3_lane-3`` stand as they were.

===================  ===========  =========================================================
Run                  Commit       Verdict
===================  ===========  =========================================================
top-g                2d2d3ff      power and ir alone, on build ``hns3-g`` (the same layout):
                                  ir 0.691% / 0.901%
signoff-hns3-5       2d2d3ff      SIGNOFF PASS, 30 checks
===================  ===========  =========================================================

Top, ``signoff run signoff/hns3.toml --record`` (``signoff-hns3-5``, ``build/signoff/hns3``)::

  PASS  antenna      1 of 1 items passed
  PASS  slack        72 of 72 items passed
  PASS  drc          3 of 3 items passed
        note: black boxes, not checked inside: hns3_lane (passed in .../signoff/hns3_lane/report.json)
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  power        4 of 4 items passed
        note: each hns3_lane counts with the 128.7 mW of its own run
  PASS  ir           2 of 2 items passed
        drop/VDD: 0.69067 % (at most 1.1), 8.29 mV at clock_root5495 (4519.92, 1527.63)
        drop/VSS: 0.90083 % (at most 1.1), 10.8 mV at clock_root5495 (4519.92, 1530.51)
  PASS  lvs          10 of 10 items passed
  PASS  mutants      2 of 2 items passed   (26 of 30, control 17 of 20)
  PASS  levels       1 of 1 items passed
  PASS  goals        5 of 5 items passed
  figures: ... die_area_um2=1.3854e+07 ... power_mw=424.74 ... setup_slack_ns=0.40643 hold_slack_ns=0.047248 ...
  SIGNOFF PASS hns3: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst setup path now runs from a hub register to a lane input (valve_u[413] into lane 2); the
worst hold figure is the removal of core_rst_n at the core reset synchronizer in shift at the fast
corner.

Both products from a clean checkout
-----------------------------------

Run ``signoff-all-1``: ``make signoff`` in a clean clone of commit 0947331, with an empty HOME and an
empty build folder, rebuilt every level from synthesis and judged it: 7,728 s in all. The final DEF
of each level came out byte for byte the same as the one the recorded runs judged (``hns``,
``hns3_lane``, ``hns3``), and each record check held every figure within 2% of
``runs/signoff.csv``::

  SIGNOFF PASS hns: 32 passed; not applicable: frozen, levels
  own checks failed: em-check-signoff                      (the tool item in signoff/pending, 2.720)
  SIGNOFF PASS hns3_lane: 30 passed; not applicable: frozen, levels, goals, faults
  own checks failed: none
  SIGNOFF PASS hns3: 31 passed; not applicable: frozen, rebuilt, faults
  own checks failed: none
  signoff: hns exit 2, hns3 exit 0

``make signoff`` exits non-zero because of the released block's electromigration tool item alone;
its stand-in (``make em-check``) passed in the same run at 0.521.

Runs with the directed survivor cases
-------------------------------------

Runs ``signoff-hns3_lane-4`` and ``signoff-hns3-6``: ``make signoff-hns3`` at commit da5fd00, on a
new machine with an empty build folder, after the directed cases ``ringpair`` and ``cavities``
joined the bench (``runs/survivors3.rst``). Both levels were rebuilt from synthesis, and each whole
run and every own check of the level passed, in 8,400 s with a CI run beside it. Slack, power
and drop are those of the recorded runs, so the layouts are taken as unchanged. The runs were not
made with ``--record``, and ``runs/signoff.csv`` still holds the figures of ``signoff-hns3_lane-3``
and ``signoff-hns3-5``::

  PASS  bench        15 of 15 items passed          (lane; the runs took 67 s beside the CI run)
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed            (29 of 30, control 16 of 20)
  figures: ... power_mw=128.72 ... setup_slack_ns=0.25524 hold_slack_ns=0.089119 ...
  SIGNOFF PASS hns3_lane: 30 passed; not applicable: frozen, levels, goals, faults
  own checks failed: none

  PASS  bench        16 of 16 items passed          (top; the runs took 49 s)
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed            (0.69067 % VDD, 0.90083 % VSS at clock_root5495)
  PASS  mutants      2 of 2 items passed            (26 of 30, control 19 of 20)
  figures: ... power_mw=424.74 ... setup_slack_ns=0.40643 hold_slack_ns=0.047248 ...
  SIGNOFF PASS hns3: 31 passed; not applicable: frozen, rebuilt, faults
  own checks failed: none
  signoff-hns3: hns3_lane exit 0, hns3 exit 0
