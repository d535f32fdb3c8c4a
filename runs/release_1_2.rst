Release 1.2
===========

Release 1.2 holds both products after four mends: the BIST_EN flop's clear under a core reset, reset
timing in shift, the derivative's CI, and equivalence of every level's final netlist. ``hns`` and
the top of ``hns3`` were laid out again, since the hub's RTL changed; the lane's layout and views
came out byte for byte as committed, since only its shift constraints changed.

Core reset in the March run
---------------------------

A core reset that falls while the March engines access the SRAMs cleared BIST_EN at once, so the
macros saw BIST_EN change one cycle after an access. The memory BIST test now drops core_rst_n 216
to 716 cycles into March C- (drawn from the seed), lowers mbist_mode while the reset is held,
releases it after 640 ns and loads and runs the model. On the RTL before the mend it fails the
wrappers' assertion in every SRAM::

  Time: 197288154  Scope: hns_tb.dut.gen_lane[0].u_lane.u_hist_char.bist_en_guard_before
  (hns: 4 SRAMs; hns at LANES = 6: 24; hns3: 12, the same assertion in every one)

BIST_EN is now cleared by a chain of three core_clk flops that sample the reset, so it falls three
edges after the reset while the engines' enables fall at once. A first version that delayed only
the BIST_EN flop still failed one cycle later, because its next value sat in the state machine and
was cleared at once, so BIST_EN loaded 0 at the first edge. Both are now cleared by the delayed
reset. In test_mode the pin clears both directly. The test passes in the four-state simulator and
in the sign-off bench at both products, and the four-state reset check (``make x-check``) passes on
the RTL and on the routed netlist.

Reset timing in shift
---------------------

In shift, test_mode passes both reset pins past their synchronizers, so every flip-flop with an
asynchronous reset is released from a pin. The shift mode of both products now times core_rst_n
and ring_rst_n as inputs of their own clocks (0 to 2 ns after the edge, the tester's window), and
the lane's core_rst_n at 0 to 4.5 ns, so recovery and removal are checked at every flip-flop. The
crossing bound of 7.8 ns and the hold false path stay in func and mbist. The thinnest removal at the
top, estimated on the placed database before sign-off, was 0.04 ns at the hub's core reset
synchronizer and 0.08 ns at the ring reset synchronizer (fast corner).

Equivalence and the retimed registers
-------------------------------------

``make equivalence-final`` proves each level's final netlist equal to the RTL, in ``make signoff``
and (on the ECO stage's netlist) in CI. On this session's layouts:

=============  =========================  ============  ======================================
Level          Netlist                    Wall time     Verdict
=============  =========================  ============  ======================================
hns            final.v                    176 s         EQUIVALENT
hns3_lane      final.v                    1,911 s       EQUIVALENT (8 threads, loaded machine)
hns3           final.v, lanes as boxes    under 1 min   EQUIVALENT
=============  =========================  ============  ======================================

The sign-off configurations listed every register of the Newton stage and of both files under
``[[retimed]]``. The rtl check was run with narrower lists. With the node file's per-entry names
and the index pipeline alone it failed on 388 registers: the node file's registers are named
``cavity[..]`` in the RTL's reading, and the Newton stage's control arrays (node, waits, pair and
index, declared over stages 3 to 26) are numbered from 0 there and from 3 in the netlist, so
``node[4]`` of one was compared with ``node[4]`` of the other::

  fail registers: 388 of 17149 registers' next states differ from the RTL
  only in the final netlist: u_lane.u_newton.node[24] ... node[26], pair[24..26], waits[24..26]

The lists now name exactly those registers (head file entries, node file cavities, and the four
control arrays), and the rtl check passes with them: the lane in 903 s, ``hns`` in 1,070 s, with
563 and 823 compare points resting on random cycles.

The top's layout
----------------

The clock root buffer now stands between the hub column's last VDD and VSS straps (x = 4,477.9 um)
instead of at the core's east edge, 40 um past the last VDD strap, where the flat drop of the top's
share to the hub's rails read 1.244% against 1.2% at release 1.1. On the first top layout with the
root moved, before the BIST_EN change, the flat check read 1.170% VDD there (``make DESIGN=hns3
flat-em`` on the powers of ``--only power,ir`` runs of both levels, runs ``top-pw`` and ``lane-pw``).

With the BIST_EN change the hub's placement moved, and the top no longer routed. The global router
left 3,919 tracks of overflow after its eight passes, most of it in the first 60 um of the hub
column, where every lane bus enters from the west, and then put the upper layers off their tracks
(GRT-9013). The detailed router could not follow those routes::

  Number of violations = 118099 (first pass), 24325 after ten passes

Two changes followed. A strip of 48 um along the column's west edge takes cells at half density,
which left 1,474 tracks after the first eight passes, and the global routes keep to the tracks
(``-keep_to_tracks``), which ended them at 265 tracks of overflow. The detailed router then reached
0 markers in its fourth pass (16,487, 14,587, 178, 0), and the route stage's summary reads setup
+0.318 ns (slow), hold +0.051 ns (fast) on its own extraction.

Runs
----

=========================  =========  ========================================================
Run                        Commit     What ran
=========================  =========  ========================================================
``lane-rtl``, ``hns-rtl``  c31d806    ``signoff run ... --only rtl`` with the narrowed lists
                                      (the second try of each, after the first named the node
                                      file's registers by the netlist's names)
``eq-lane``, ``eq-top``    751ea1e    ``make equivalence-final`` on the lane's and the first
                                      top's final netlists
``top-pw``, ``lane-pw``    1c87019    ``signoff run ... --only power,ir`` on the first top with
                                      the root moved, and on the lane
``signoff-hns-12``         157b17b    ``signoff run signoff/hns.toml --record -j 6`` on the
                                      rebuilt ``hns``
``rel12-hns-own``          b57062a    every own check of ``hns`` on that layout
=========================  =========  ========================================================

Two earlier whole runs of ``hns`` and two of the lane were stopped by the kernel for lack of memory,
with two sign-off runs, a layout and CI side by side on the machine's 47 GB. Each had passed every
check that it had reached. The runs that count were run with at most one other sign-off run beside
them.

The released block
------------------

``signoff-hns-12``::

  PASS  slack        63 of 63 items passed, 5339 s
  PASS  drc          3 of 3 items passed, 5410 s
  PASS  ir           2 of 2 items passed, 5606 s
  PASS  lvs          12 of 12 items passed, 6014 s
  PASS  faults       5 of 5 items passed, 46 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hns: 31 passed; not applicable: frozen, levels, record

==================================  ===========================================================
Figure                              Value
==================================  ===========================================================
Setup, slow                         +0.223 ns (func and mbist), shift +2.221 ns
Hold, fast                          +0.075 ns
Shift reset timing                  removal +0.085 ns (ring_rst_n at the ring reset
                                    synchronizer, fast), recovery +29.7 ns (core_rst_n, slow)
Static IR                           0.301% VDD, 0.325% VSS
Power at the workload               164.4 mW
Cells after synthesis               145,209
Coverage, mutants                   97.31% lines, 97.35% branches; 26 of 30, control 18 of 20
==================================  ===========================================================

Every own check of ``hns`` passed on this layout (``rel12-hns-own``) but ``em-check-signoff``, the
tool item in ``signoff/pending``, which reads 2.194 on the sign-off run's own currents while the
stand-in ``em-check`` passes at 0.516. The floorplan check reads 73.97% after placement, the clock
tree 1.982 ns of insertion and 0.362 ns of skew at slow, typical timing +1.431 / +0.130 ns, the views
42 figures a corner within 5 ps, scan 16 chains, and ``equivalence-final`` proved the final netlist
equal to the RTL in 49 minutes on the loaded machine (176 s on the first version of the mend).

The lane
--------

``signoff-hns3_lane-6`` (``-j 14``)::

  PASS  drc          3 of 3 items passed, 3113 s
  PASS  lvs          12 of 12 items passed, 3051 s
  PASS  mutants      2 of 2 items passed, 3739 s
  PASS  rtl          7 of 7 items passed, 3983 s
  SIGNOFF PASS hns3_lane: 30 passed; not applicable: frozen, levels, goals, record

Setup +0.2552 ns (slow), shift +1.037 ns. The worst hold is now the shift mode's reset removal,
+0.035 ns from core_rst_n to the lane's reset synchronizer at the fast corner (recovery +28.4 ns);
every other hold is at least +0.089 ns as before. Static IR 0.108% VDD and 0.118% VSS against the
lane's share of 0.4%, 128.72 mW, coverage 98.16% lines and 98.64% branches, mutants 29 of 30 and
control 16 of 20. ``views-check`` and ``views-check-bad`` passed on this layout, and ``eq-lane``
proved its final netlist, which is unchanged, equal to the RTL.

Flat IR and electromigration
----------------------------

``rel12-flat-em`` ran ``make DESIGN=hns3 flat-em flat-em-bad`` on the powers of
``signoff-hns3_lane-6`` and ``signoff-hns3-9``:

====  ===========================  =========  ========  =====================================
Net   Share                        Drop       Limit     Worst place
====  ===========================  =========  ========  =====================================
VDD   top, taps to hub rails       1.165%     1.2%      filler at (4523.0, 1512.0)
VDD   top, taps to lane pins       0.946%     1.2%      lane 1's pin at (2530.1, 1484.4)
VSS   top, taps to hub rails       0.936%     1.2%      clock root at (4482.0, 1515.8)
VDD   every lane, pins to cells    0.239%     0.4%      lane 0's coefficient SRAM
all   taps to cells                1.165%     1.6%
====  ===========================  =========  ========  =====================================

The top's share to the hub's rails was 1.244% at release 1.1; with the root between the straps it
passes, and ``flat-ir3`` is taken off the pending list. Electromigration passes at 0.723 (TopVia1
under a VDD stub of the south strip), and the narrowed ring of ``flat-em-bad`` fails at 1.611, as
it must.

The top
-------

``signoff-hns3-10`` (``--record -j 14``, commit 152b917, the layout of 82ef45b) was started once the
lane's report existed, so the drc, lvs and levels checks read the lanes as boxes. It ran alone
beside the first clean-clone release run of ``hns`` and took 3,600 s::

  PASS  slack        72 of 72 items passed, 984 s
  PASS  lvs          10 of 10 items passed, 1341 s
  PASS  drc          3 of 3 items passed, 1406 s
  PASS  ir           2 of 2 items passed, 1612 s
  PASS  mutants      2 of 2 items passed, 2876 s
  PASS  faults       9 of 9 items passed, 721 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hns3: 32 passed; not applicable: frozen, record

==================================  ===========================================================
Figure                              Value
==================================  ===========================================================
Setup, slow                         +0.234 ns (hub valve register to lane 2's pin), shift
                                    +2.145 ns
Hold, fast                          +0.120 ns (scan_in[26] to lane 2)
Shift reset timing                  removal +0.075 ns (core_rst_n at the core reset
                                    synchronizer, fast)
Static IR, top's share              0.851% VDD, 0.879% VSS (1.2%)
Power at the workload               424.3 mW, the lanes at 128.7 mW each
Cells after synthesis (hub)         26,480
Coverage, mutants                   97.65% lines, 97.57% branches; 26 of 30, control 18 of 20
==================================  ===========================================================

The first whole run of this layout (``signoff-hns3-9``) had started while the lane's run was in its
last checks. Its DRC then checked the lanes flat, held 32 GB after 53 minutes and was stopped at the
end of the session with 27 checks passed. A run of the top's drc, lvs, levels and goals checks alone
(``top-drc12``), started after the lane's run, passed DRC, LVS and levels in 1,081 s. The own checks
of the top passed on the same layout (``rel12-hns3-own``): floorplan, flat timing (setup
+0.2547 ns, hold +0.0502 ns, shift reset removal +0.314 ns at slow), flat clock, typical timing,
views, scan, reset, BIST, convergence and equivalence of the final netlist, each with its bad input
failing, and the flat IR check above.

Release bars and a clean rebuild
--------------------------------

Each product was then rebuilt from a clean clone with an empty HOME and judged with the release
bars, ``make signoff-hns SIGNOFF_FLAGS="--release -j 7"`` on 152b917 (``rel12-hns``) and ``make
signoff-hns3 HNS3_SIGNOFF_FLAGS="--release -j 7"`` on b82ed22, two runs side by side. The rebuilt check
found the rebuilt views equal to the committed ones, and the record check found the 21 recorded
figures of ``hns`` and the 20 of the lane within 2%.

The lane's run gives SIGNOFF PASS with its one fault and its record (``rel12-lane-rel``). The run of
``hns`` passed 30 checks and its record but failed its faults check, since the release-only fault
em_current could not run its command without the fault::

  ERROR faults       5 of 6 items passed, 59 s
          error em_current: the command fails without the fault: make[2]: *** [Makefile:323:
          em-check-built] Error 1
  em_check: FAIL: missing input build/hns/grid/VDD.current.csv

The fault plants an overload in the grid currents that ``make em-check`` solves from a sign-off
run's instance powers, and a clean checkout has none before its first run. The own checks that
followed passed but ``em-check-signoff``, the tool item (2.194, stand-in 0.516), and proved the
final netlist equal to the RTL in about 44 minutes. A second run with the release bars on the same
clone, after those checks (``rel12-hns-rel``), gives SIGNOFF PASS::

  PASS  faults       6 of 6 items passed, 85 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS hns: 31 passed; not applicable: lock, frozen, levels

The top's run with the release bars on the clean clone (``rel12-top-rel``) reproduced the figures of
``signoff-hns3-10`` (record 21 of 21, setup +0.234 ns, hold +0.075 ns) and passed 31 checks, but
its release-only fault flat_em_power erred::

  ERROR faults       9 of 10 items passed, 793 s
          error flat_em_power: the command fails without the fault: make[2]: ***
          [tools/em3.mk:53: flat-em] Error 1
  flat_grid: FAIL: missing input build/signoff/hns/power/instances.tsv

``make flat-em`` takes both levels' instance powers from their sign-off runs and, when either file
is missing, spreads the released block's power instead. In the fault's copy of the clone neither
was found, and the clone holds no run of ``hns``. The top's power file lies in the run's own output folder,
which a run empties at its start, so the fault's copy probably never holds it; the command then
needs a run of ``hns`` in the same tree, which ``make signoff`` provides and this clone did not.
The top of release 1.2 is signed off by ``signoff-hns3-10``.

``make signoff`` now keeps each level's instance powers in its build (``build/LEVEL/power``) after a
whole run that passes, and ``make flat-em`` and the fault read those copies, which a later run does
not empty. The machine was then replaced, and all three levels were rebuilt by ``make`` at 1bec455,
their views equal to the committed ones. The lane's whole run ``s13-lane`` (``-j 8``) gives SIGNOFF
PASS with the figures of ``signoff-hns3_lane-6`` (setup +0.2552 ns, hold +0.0353 ns, 128.72 mW,
record 20 of 20). ``s13-top-power`` (``--only power``) gave the top's instance powers at 424.32 mW,
which ``make keep-power`` kept, and the top's run with the release bars (``s13-top-rel``, ``-j 12``)
then gives SIGNOFF PASS::

  PASS  faults       10 of 10 items passed, 404 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS hns3: 33 passed; not applicable: frozen

Setup is +0.2336 ns and hold +0.0747 ns, as in ``signoff-hns3-10``.
``make DESIGN=hns3 flat-em flat-em-bad`` on the kept powers (``s13-flat-em``) gives the figures of
``rel12-flat-em``: the top's share to the hub's rails 1.165% VDD and 0.936% VSS, the lanes 0.284% at
most, electromigration 0.723, and the narrowed ring fails at 1.611.

Every own check of both derivative levels passed on the clean clone (``rel12-hns3-clean-own``):
equivalence of both final netlists, views, floorplan, flat timing (+0.2547 / +0.0502 ns), flat clock,
typical timing, scan, reset and BIST checks, and the flat IR check on the clone's own powers (top
share to the hub's rails 1.165% VDD, EM 0.723), each with its bad input failing.

Mutant survivors
----------------

The mutants that the release runs drew differ from those of release 1.1 wherever the RTL changed.
Three survivors were new. Mutant 107 of ``hns`` sticks the channel compare of the valve register
at 1 for channel 11, so every load of space 8 also writes channel 11. Every case loaded 0.5 into
channels 5 to 15 and no valve read them, and only the underrun case runs a step on loaded values,
so nothing showed it. The underrun case now loads a different value into every channel and adds
six boundary valves that read channels 5 to 15 (heads in the odd channels, openings in the even
ones), and its first step runs on those values. The streams run then fails under the mutant, on
the bench at every level::

  error: sense frame of step 0 word 1 is 4173bd8841742f0e, expected 420dfc0e42313a91
  BENCH FAIL: 8 errors in test streams

A compare stuck at 1 on the channel that a load writes last (channel 15) stays unseen by any load
order, because that channel's own value is written last. A load between two runs would show it,
but the bench has no such run.

===========  =====  ================================  ==============================================
Mutant       Level  Change                            Why the ports do not show it
===========  =====  ================================  ==============================================
100          hns    the core reset pin no longer      test_mode rises only while both resets are
                    clears BIST_EN and its next       held. BIST_EN then keeps its value through
                    value in test_mode                test mode, where no access reaches a macro,
                                                      and is cleared at once when test_mode falls
                                                      with the reset still held. Only the macros'
                                                      BIST_EN pins, which are no ports, see it.
92           top    BIST_EN without its clear         In function it loads its cleared next value
                                                      one core edge later, still with both enables
                                                      low. In test_mode it is as for mutant 100.
===========  =====  ================================  ==============================================

The other survivors are those argued at earlier releases: 12, 13, 27 and 30 of ``hns`` as 12, 13,
27 and 29 in ``runs/mutants.rst``, and the lane's and the top's in ``runs/survivors3.rst``.

``hns-bench13``, ``lane-bench13`` and ``top-bench13`` ran the bench, coverage, gate-level and
mutants checks on the new cases (commit a924dd8), and each passes. ``hns`` now catches 26 of 30 and
19 of 20 control mutants; the lane and the top catch what they did (29 of 30 and 16 of 20, 26 of 30
and 18 of 20), with coverage unchanged.

CI
--

``ci-15`` ran ``.ci/run`` on a clean clone of 681ac74 with an empty HOME, beside the sign-off runs,
and passed in 11,450 s. Besides the released block's steps it ran both derivative levels' benches
with mutants and coverage, both levels' flows through the ECO stage with their early runs, the
flow check on both route summaries, ``check-floorplan3``, equivalence of all three routed netlists
(``hns`` about 41 minutes, the lane 45 and the top under one on the loaded machine) and the
gate-level scan, reset and BIST checks of the top. Later commits change only records, the README,
``signoff/pending`` and ``tools/README.rst``. Two earlier tries on d4dafd0 and 82ef45b were stopped,
the second by the kernel for lack of memory.

A CI system that stops a run at 10,800 s then stopped ``.ci/run`` on a later commit in the
derivative's floorplan check, its last steps left. CI now runs its steps side by side on ten of
make's job slots: each level's bench run (six cores, at a lower priority) beside its flow, and the
checks of a routed level once its flow ends. Each sign-off run has its own output folder, and a
step after a flow reads the saved files and remakes no stage (``make equivalence-built``,
``check-floorplan-built``), so no two makes judge one stage's inputs at once.

``ci-16`` (3ee3e2a, equivalence budget 5,400 s) passed in 4,169 s beside the lane's whole run
``s13-lane``. Its longest steps were the two equivalence proofs, 3,640 s for ``hns`` and 3,606 s for
the lane, against 2,958 s for ``hns`` at the earlier budget of 3,600 s. By the wall times at other
budgets, the checker stops the ladder of the synthesis hints at two thirds of its budget, which
leaves 6,981 compare points of ``hns`` and 8,933 of the lane undecided, and then decides them in 6
to 270 s (``eq-budget``, table in ``tools/README.rst``). The budget is now 2,400 s, and the bench
runs take six cores each.

``ci-17`` (3e25865) passed in 2,270 s, beside a power and IR run of ``hns`` for its first half.
A bench run's time is that of its last check, the mutants, and the equivalence time is the checker's
own.

==========  ============  ============  =====================  ================
Level       Bench run     Equivalence   Setup, slow (flow)     Router markers
==========  ============  ============  =====================  ================
hns         1,069 s       1,794 s       +0.3177 ns             0
hns3_lane   1,677 s       1,802 s       +0.2662 ns             0
hns3        2,094 s       5 s           +0.1361 ns             0
==========  ============  ============  =====================  ================

Every scan, reset and BIST simulation and each of its failing inputs gave its expected outcome.
That is 38 minutes, over the aim of 30. ``ci-18`` on 35bdb71, which changes only records, ran alone
and passed in 2,176 s with the same figures (bench runs 955, 1,537 and 1,955 s, equivalence 1,800,
1,784 and 4 s).
