First sign-off runs
===================

Two routed layouts were judged by the sign-off command at commit 3ea17ba and later.

Run ``signoff-int2`` (layout ``int2``, commit 3ea17ba, ``signoff run signoff/hns.toml -D
build=build/int2``, whole). It passed lock, design, size, placement, antenna, bench, grid, coverage,
equiv, parasitics, electrical, corners, slack, macros, gatesim, power, exceptions, clocks,
constrained, sdc, ir, routing and lvs. It failed three items, each since answered in the
configuration or the RTL, and left mutants open:

- structure: ``unread_input: load_tlast``. The load port ignores tlast by design (each command carries
  its word count), so it is now listed under ``[[allow]]`` with that reason.
- crossings: ``u_mbist_ctrl.fail_any (core_clk) to u_mbist_ctrl.u_result_sync.stage1[1] (ring_clk)``
  had no entry after the fail flag was registered in core_clk; it now stands with the other
  two-flop synchronizers.
- rtl: ``2133 of 21278 registers' next states differ from the RTL``, all in the head file, the node
  file and the Newton stage's index pipeline, which the comparison pairs by name. ``make equivalence``
  proves the placed netlist equal to the RTL, so these modules stand under ``[[retimed]]``. No
  sign-off run has confirmed this yet.
- mutants: 25 of 30 caught (83%, 85% needed), 18 of 20 in control logic.

The run was then stopped by the machine's memory: the DRC deck's extra rules ran in five KLayout
processes of 2 to 5 GB each beside other work, and the sign-off process itself was killed. The
decks now run the main rules only, which the command allows for a block of over 10,000 cells, and
only one sign-off run goes at a time.

Run ``signoff-pdnfix`` (layout ``pdnfix``, commit 9e55349 with the grid's vias fixed, ``--only``
the layout and timing groups and crossings). Every group passed::

  PASS  slack        60 of 60 items passed, 361 s
  PASS  ir           2 of 2 items passed, 615 s
  PASS  routing      6 of 6 items passed, 668 s
  figures: ... power_mw=140.3 period_ns=7.8125 setup_slack_ns=0.1023 hold_slack_ns=0.030577

=====================================  ==================  ===================
Figure                                  ``signoff-int2``    ``signoff-pdnfix``
=====================================  ==================  ===================
Router violations (supply)              1,225               0
Setup slack, slow, func and mbist       passes              +0.102 ns
Hold slack, fast, every mode            passes              +0.031 ns
Clock latency / skew                    passes              1.86 ns / 0.284 ns
Power at the workload                                       140.3 mW
Static IR drop (VDD)                    0.28%               0.28%
=====================================  ==================  ===================

The electromigration script (``scripts/em_check.py``) ran on the ``signoff-int2`` currents and fails:
the Metal1 rails reach 1.10 of 35% of the DC limit at 1.25 times the workload current near the south
VSS tap (x about 1,290 to 1,510 um), and 1.73 on a cell pin segment beside them. Metal5 reaches 0.43,
TopMetal1 0.11 and every via at most 0.19. The rails near the taps need more via stacks to Metal5.

Run ``signoff-pdnfix-decks`` (layout ``pdnfix``, ``--only drc,lvs``, main rules only) passed both::

  PASS  lvs          12 of 12 items passed, 955 s
  PASS  drc          3 of 3 items passed, 1049 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked

Not run on either layout: faults, goals and record; on ``pdnfix``, the function groups.
