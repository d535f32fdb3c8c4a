Run history
===========

The paragraphs below stood in the README while each step was current. Run names are those of
``runs/runs.csv``; the sign-off figures of recorded runs are in ``runs/signoff.csv``.

Release 1.0 of hns
------------------

Release 1.0 is commit fedaac4, and the block is signed off at it.
``make signoff`` in a clean checkout of that commit with an empty HOME (run ``signoff-release``) rebuilt
the same layout and gave SIGNOFF PASS: 32 checks, every planted fault caught, and every recorded
figure within 2% of ``runs/signoff.csv``; the sign-off command's release bars (``--release``) pass on
the same build too (``runs/release.rst``). Every own check passes but one, which
stands in ``signoff/pending`` as a tool item: electromigration judged on the sign-off run's own
currents, whose solver shorts the cell rails. Its stand-in passes.

For the derivative the lane takes its index on strap inputs instead of a parameter (commit
2395a48), and the LEF gives core_clk and ring_clk as clock pins. The one-lane block was rebuilt on
that RTL (build ``hns-r2``): its synthesis, DEF and netlists are byte-identical to the release
build's, the routed netlist is equivalent to the new RTL (``make equivalence``), and the whole
sign-off run ``signoff-r2`` (clean clone of commit 55e04c2, ``--record``) gave SIGNOFF PASS, 31 checks,
with the same figures (``runs/signoff.csv`` unchanged). Every own check of ``hns`` passed on ``hns-r2``
but the electromigration tool item, tried again on ``signoff-r2`` with the same result (Metal1 pin
segments 2.72). The kit's extra DRC rules ran once on the release layout and found nothing
(``runs/drc_extra.rst``).

RTL freeze was declared at commit 1cae6fc. The RTL changed after it for one reason, the failing
convergence check: valve-joined node pairs stood up to 1.24 m from the converged solution after
eight sweeps. Three attempts were judged in the model (``runs/converge_order.rst``,
``runs/converge_pair_refined.rst``, ``runs/converge_pair_seed.rst``), the third went into the RTL after a
design review of its own (rows S6 to S24 of ``doc/design_review.rst``), and the outline stayed as
frozen (``doc/spec.rst``, Change after freeze).

Three-lane derivative before release 1.1
----------------------------------------

The derivative's RTL freeze is declared at commit 2395a48, with its outline of 4,536.00 x
3,024.00 um (13.72 mm2) at 62.4% utilization at the floorplan by the definition of ``hns``, lanes
in bands of 4,193.28 x 975.24 um and a hub column 322.56 um wide (``runs/trial_synthesis3.rst``).
After the freeze the outline grew to 4,536.00 x 3,054.24 um (13.85 mm2, 61.7%): each edge strip
is 15.12 um higher, so that its ring carries the taps' current within the top's share of the drop
(then a section of ``doc/spec.rst``, since replaced by Grid at the frozen outline). The RTL did
not change. That outline is
the one the derivative was signed off at before release 1.1, which went back to the frozen
outline (``runs/top.rst``, fifth round). It is far above the Statement of Work's estimate of under 6 mm2, because the lane
is about seven times its planned size.

Both levels of the derivative are signed off. ``signoff run signoff/hns3_lane.toml --record`` at
commit 93e2485 (run ``signoff-hns3_lane-3``, ``build/signoff/hns3_lane``) gave SIGNOFF PASS, 29 checks;
the lane's layout has not changed since. ``signoff run signoff/hns3.toml --record`` at commit
2d2d3ff (run ``signoff-hns3-5``, ``build/signoff/hns3``) gave SIGNOFF PASS, 30 checks, with nothing in
``signoff/pending`` for the derivative. Excerpts are in ``runs/signoff_hns3.rst``. What changed for it
is in ``runs/top.rst`` (fourth round): the earlier runs failed only the top's static drop (1.163% VDD
and 1.283% VSS against 1.1%, ``signoff-hns3-3``), most of which arose in the edge rings; the strips
grew, the VDD bar got Metal5 under it and the hub's straps went to 28 um, and the drop fell to
0.691% and 0.901%.

``make signoff`` rebuilds and judges every level of both products from a clean checkout (run
``signoff-all-1``: clean clone of commit 0947331, empty HOME and build folder, 7,728 s). Every level's
final DEF came out byte for byte the same as the recorded runs', and the whole runs gave SIGNOFF
PASS at ``hns`` (32 checks), ``hns3_lane`` (30) and ``hns3`` (31) with every figure within 2% of
``runs/signoff.csv``. Every own check passed but ``em-check-signoff`` of ``hns``, the tool item in
``signoff/pending`` (2.720 again; its stand-in passed at 0.521), so the command exits non-zero for
that item alone (``runs/signoff_hns3.rst``). CI (``.ci/run``) passed on a clean clone of 0947331 with an
empty HOME in 2,571 s.

With the directed survivor cases in the bench, the derivative was judged again. `make
signoff-hns3`` at commit da5fd00 on a new machine (runs ``signoff-hns3_lane-4`` and ``signoff-hns3-6`,
8,400 s in all) rebuilt both levels from synthesis and gave SIGNOFF PASS at ``hns3_lane`` (30 checks)
and ``hns3`` (31), with the same slack, power and drop as the recorded runs, the top's control
mutants at 19 of 20, gate-level simulation passing on the longer bench, and every own check
passing (``runs/signoff_hns3.rst``, ``runs/survivors3.rst``).
