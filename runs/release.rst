Release 1.0
===========

Run ``signoff-release``: ``make signoff`` in a clean clone of commit fedaac4, with an empty HOME and
an empty build folder, which rebuilt the block from synthesis (layout equal to ``pair3``: the final
DEF and the LEF abstract are byte for byte the same), ran the whole sign-off and then every own
check. It took 40 minutes. CI (``.ci/run``) passed from another clean clone of the same commit with
an empty HOME in 21 minutes (run ``ci-rel``).

Sign-off
--------

::

  PASS  slack        60 of 60 items passed
  PASS  electrical   28 of 28 items passed
  PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked
  PASS  lvs          12 of 12 items passed
  PASS  rebuilt      4 of 4 items passed
  PASS  goals        4 of 4 items passed
  PASS  faults       5 of 5 items passed
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS hns: 32 passed; not applicable: frozen, levels

The record check held every main figure within 2% of ``runs/signoff.csv``, which the whole run
``signoff-rel1`` (same layout, ``--record``) wrote: setup +0.236 ns, hold +0.076 ns, power 165.8 mW,
144,858 cells after synthesis, die 4,340,408 um2, 320 updates a step. The sixth fault (the
electromigration stand-in's) is planted only by a run with ``--release``.

Own checks
----------

::

  check utilization: 74.01% after placement (judged at the floorplan)
  check insertion_slow: pass 2.049 ns, limit 3.000
  check skew_slow: pass 0.314 ns from 1.735 to 2.049, limit 0.600
  check typical_func_setup: pass 1.296 ns at the typical corner (1.20 V, 25 C), mode func
  check views_lef: pass 279 pins against the layout, 12 supply ports against the sign-off taps
  check views_timing_slow: pass 42 figures at the slow corner, 0 off by more than 0.005 ns
  em-check:           worst ratio 0.521: PASS
  em-check-signoff:   worst ratio 2.720: FAIL
  scan shift check passed on 16 chains
  x-check PASS: every control output known at every edge after reset   (six runs)
  bist-fault PASS                                                       (five runs)
  ok workload lanes 1: largest head difference 3.594e-05 m
  own checks failed: em-check-signoff

Every own check passes except ``em-check-signoff``, the electromigration judgement on the sign-off
run's own current files, which fails for that solver's pin model (``signoff/pending``: em, a tool
item; ``runs/em.rst``). The make target therefore ends with exit 2 after SIGNOFF PASS.

Release bars
------------

Run ``signoff-release-bars``: ``signoff run signoff/hns.toml --release`` on the same clean clone and
build after ``make signoff``, with an empty HOME. It gives SIGNOFF PASS, with all six faults
planted and caught (the electromigration stand-in's included) and the record check at 21 of 21::

  PASS  faults       6 of 6 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS

Not run: the kit's extra DRC rules and density, which the sign-off configuration leaves out for a
design of over 10,000 cells.
