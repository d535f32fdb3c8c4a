Whole sign-off runs on the frozen RTL
=====================================

Layout ``rc1`` is the frozen RTL (commit 1cae6fc) rebuilt from synthesis to GDS by ``make finish
BUILD=build/rc1`` at commit 2d2871d. Its netlists and databases are equal to those of ``pdnfix``,
so the flow repeats exactly. Flow figures at the routing stage (nominal RC)::

  router_markers 0
  setup_slack_slow 0.1013    hold_slack_fast 0.0707

Run ``signoff-rc1``
-------------------

``signoff run signoff/hns.toml -D build=build/rc1 --out build/signoff-rc1``, whole, 20 minutes and
13 GB at most. It was the first whole run to finish on one layout::

  OPEN  mutants      1 of 2 items passed, 639 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  PASS  rtl          7 of 7 items passed, 1108 s
  PASS  lvs          12 of 12 items passed, 1116 s
  PASS  drc          3 of 3 items passed, 1191 s
  PASS  goals        2 of 2 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for hns: run once with --record, and commit it
  SIGNOFF FAIL hns (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

The register comparison (``rtl``) passed with the head file, node file and Newton index pipeline
under ``[[retimed]]``, which confirms that listing. The bench then gained the crossing sweep that
catches mutant 8 (``runs/mutants.rst``), and the pending row of the mutants was removed.

Run ``signoff-rc2``
-------------------

``signoff run signoff/hns.toml -D build=build/rc1 --out build/signoff-rc2 --record`` at commit
2e1f64c, on the same layout, with the new bench, 21 minutes. The command wrote
``runs/signoff.csv`` (its 19 main figures), which later runs are held to within 2%::

  PASS  mutants      2 of 2 items passed, 650 s
  PASS  rtl          7 of 7 items passed, 1174 s
  PASS  lvs          12 of 12 items passed, 1175 s
  PASS  drc          3 of 3 items passed, 1282 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hns: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ===============  ===============
Figure                              ``signoff-rc1``  ``signoff-rc2``
==================================  ===============  ===============
Verdict                             FAIL             PASS
Mutants, all modules                25 of 30         26 of 30
Mutants, control logic              18 of 20         18 of 20
Setup slack, slow, func and mbist   +0.102 ns        +0.102 ns
Hold slack, fast, every mode        +0.031 ns        +0.031 ns
Clock latency and skew              1.86 / 0.284 ns  1.86 / 0.284 ns
Power at the workload               140.3 mW         140.3 mW
Static IR drop                      0.28%            0.28%
DRC (main rules), LVS               0, 12 of 12      0, 12 of 12
Coverage, lines and branches        96.7%, 96.9%     96.7%, 96.9%
==================================  ===============  ===============

Not run: the kit's extra DRC rules (``[decks] extra_rules = false``, allowed above 10,000 cells)
and density, which the sign-off command leaves out. No ``[[fault]]`` is listed, so ``faults`` had
nothing to plant. The project's own checks ran on layout ``rc1`` beside these runs: clock tree,
typical-corner timing, floorplan, scan shift, four-state reset, gate-level BIST with stuck bits and
equivalence pass; electromigration passes in its stand-in and fails on the sign-off run's currents
(``runs/em.rst``); the convergence check fails as before.

Run ``signoff-final``
---------------------

``make signoff`` in a clean clone of commit 437cad9 (the bench with every reset edge kept 250 ps
from the clock edges), with an empty HOME: synthesis, layout, the whole sign-off run and then every
own check, 24 minutes in all and 13.6 GB at most. The routed netlist and DEF are equal to those of
``rc1``. The record check compared the run with ``runs/signoff.csv``::

  PASS  mutants      2 of 2 items passed, 561 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS hns: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that followed::

  check: 0 failed                       (check-floorplan, clock-check, typical-timing x 3)
  worst ratio 0.447: PASS               (em-check, the stand-in)
  worst ratio 1.723: FAIL               (em-check-signoff, the sign-off run's currents)
  scan, reset and BIST simulations      every run passed or failed as expected
  FAIL workload lanes 1: largest head difference 1.238e+00 m   (converge-check)
  own checks failed: em-check-signoff converge-check

Both failures stand in ``signoff/pending``: the first as a tool item, the second as the open
weakness of the node solve.
