# Sapote-HNS

Sapote-HNS is the hydraulic network solver block of a transmission-controller hardware-in-the-loop
simulator ASIC, in IHP SG13G2 at 128 MHz. It advances the hydraulic circuit by one 2.5 us model step
every 320 cycles: pipes by the method of characteristics through SRAM delay lines, nodes by damped
Newton sweeps on the square-root flow law, with valve-joined node pairs solved together, vapor
clamping and cavity volume. Valve positions stream in and node pressures and flows stream out over
AXI4-Stream ports on the east edge, the model is loaded over a north-edge stream, and a 25 MHz
register ring on the south edge controls it.

The same sources build two products:

| Product | Levels | Lanes, updates a step | State |
|---|---|---|---|
| `hns`, release 1.0 | one flat level | 1, 320 (`runs/trial_synthesis.rst`) | signed off |
| `hns3`, three-lane derivative | `hns3_lane` hardened once, `hns3` top with three copies | 3, 960 | RTL frozen; both levels signed off (`signoff-hns3_lane-3`, `signoff-hns3-5`; again with the longer bench in `signoff-hns3_lane-4`, `signoff-hns3-6`) |

![routed layout](runs/route.png)

Routed layout of run `pair3`: the lane's four SRAMs in two strips, the lane's logic in the channel
between them and the hub column at the east edge.

**Release 1.0 is commit fedaac4, and the block is signed off at it.**
`make signoff` in a clean checkout of that commit with an empty HOME (run `signoff-release`) rebuilt
the same layout and gave SIGNOFF PASS: 32 checks, every planted fault caught, and every recorded
figure within 2% of `runs/signoff.csv`; the sign-off command's release bars (`--release`) pass on
the same build too (`runs/release.rst`). Every own check passes but one, which
stands in `signoff/pending` as a tool item: electromigration judged on the sign-off run's own
currents, whose solver shorts the cell rails. Its stand-in passes.

For the derivative the lane takes its index on strap inputs instead of a parameter (commit
2395a48), and the LEF gives core_clk and ring_clk as clock pins. The one-lane block was rebuilt on
that RTL (build `hns-r2`): its synthesis, DEF and netlists are byte-identical to the release
build's, the routed netlist is equivalent to the new RTL (`make equivalence`), and the whole
sign-off run `signoff-r2` (clean clone of commit 55e04c2, `--record`) gave SIGNOFF PASS, 31 checks,
with the same figures (`runs/signoff.csv` unchanged). Every own check of `hns` passed on `hns-r2`
but the electromigration tool item, tried again on `signoff-r2` with the same result (Metal1 pin
segments 2.72). The kit's extra DRC rules ran once on the release layout and found nothing
(`runs/drc_extra.rst`).

## Targets and results

Figures from the whole sign-off run `signoff-rel1` (layout `pair3`, commit 452ba8c) unless the
last column names another run. The release run `signoff-release` repeated them.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Updates per lane and step | at least 320 | 320 | `signoff-rel1` goals |
| Step length | at most 320 cycles | 320 | `signoff-rel1` goals |
| Outline (frozen at RTL freeze) | 4,340,000 to 4,341,000 um2 | 2,551.68 x 1,701.00 um (4,340,408 um2) | `signoff-rel1` goals |
| Setup, every mode, slow corner with OCV | 0 ns | +0.236 ns (func and mbist), shift +2.178 ns | `signoff-rel1` slack |
| Hold, every mode, slow and fast | 0 ns | +0.076 ns (fast, every mode) | `signoff-rel1` slack |
| Setup and hold at the typical corner (own check) | 0 ns | setup +1.296 ns, hold +0.130 ns, every mode | `make typical-timing`, `pair3` |
| Clock insertion delay (own check) | at most 3.0 ns | 2.049 ns slow, 1.317 typical, 0.902 fast | `make clock-check`, `pair3` |
| Clock skew (own check) | at most 0.6 ns | 0.314 ns slow, 0.180 typical, 0.116 fast | `make clock-check`, `pair3` |
| Static IR drop at the workload | at most 1.6% | 0.32% at 165.8 mW; 0.37% in the EM stand-in | `signoff-rel1` ir, `make em-check` |
| Electromigration (own check) | 35% of DC limits at 1.25 x peak | stand-in passes at 0.521 (Metal5; Metal1 0.400); on the sign-off run's own currents Metal1 1.61 and pin segments 2.72, an artefact of its solver's pin model | `make em-check`, `em-check-signoff` |
| Node solve convergence (own check) | within 1 mm of the converged solution | 3.6e-5 m (workload), every judged case under 0.05 mm | `make converge-check` |
| DRC (kit main rules) and LVS | clean | 0 violations, LVS 12 of 12 | `signoff-rel1` drc, lvs |
| Router DRC | 0 | 0 | `pair3` route and ECO |
| Scan shift through every chain (own check) | every chain | 16 chains (15 of 1,503 to 1,504, ring chain 172), 0 mismatches | `make scan-check`, `pair3` |
| No unknown control output after reset (own check) | none | none, RTL and routed netlist | `make x-check`, `pair3` |
| Gate-level BIST with stuck SRAM bits (own check) | fail flagged | fault-free passes, a stuck bit in each of the four SRAMs fails | `make bist-fault`, `pair3` |
| Equivalence, routed netlist and RTL | equivalent | equivalent | `make equivalence`, `pair3` |
| Hand-off views (own check) | LEF pins and taps, Liberty read-back within 5 ps | pass at every corner | `make views-check`, `pair3` |
| Cells | 200,000 at synthesis (limits) | 144,858 after synthesis, 166,336 placed | `signoff-rel1` size |
| Utilization at the floorplan | 62% at freeze | 61.90% at freeze; 72.33% with the pair solve in the same outline | `rc1`, `pair3` floorplan |
| Coverage | 90% of lines and branches | 97.30% lines, 97.34% branches | `signoff-rel1` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `signoff-rel1` mutants |

Runs are described in `runs/` (table `runs/runs.csv`; closure `runs/closure.rst`).

## Status

RTL freeze was declared at commit 1cae6fc. The RTL changed after it for one reason, the failing
convergence check: valve-joined node pairs stood up to 1.24 m from the converged solution after
eight sweeps. Three attempts were judged in the model (`runs/converge_order.rst`,
`runs/converge_pair_refined.rst`, `runs/converge_pair_seed.rst`), the third went into the RTL after a
design review of its own (rows S6 to S24 of `doc/design_review.rst`), and the outline stayed as
frozen (`doc/spec.rst`, Change after freeze).

Closed:
- Specification, interface, integration notes and review table (`doc/`), reference model with
  schedule compiler and case generator (`model/`), test cases (`tests/cases/`).
- RTL of every unit (`rtl/`) and a self-checking bench (`tb/hns_tb.sv`), bit-exact against the
  model, with coverage and mutants at their bars.
- Constraints for the func, shift and mbist modes (`constraints/`).
- Synthesis, floorplan at the frozen outline, power grid with six taps per rail, scan, placement,
  clock tree, routing, the ECO stage timed as sign-off times, fill, GDS and hand-off views, all from
  `make` at full size.
- Every check of the sign-off command on the routed layout in one whole run, and the own checks
  named in the table. Each own check's bad input is planted by the sign-off command's fault check.

Open:
- Electromigration (`signoff/pending`: em, a tool item). On the sign-off run's own current files the
  Metal1 rails reach 1.61 and pin segments 2.72 of the limit. The solver joins every rectangle of a
  cell's supply pin to one node through 1 mOhm, which shorts the rail across each cell
  (`runs/em.rst`). The stand-in (`make em-check`) solves the same grid with each cell meeting its
  rail at one point and passes at 0.521.
- The pair solve helps isolated pairs; a chain of three or more stiff valve-joined nodes converges
  no better than single updates (design review S18). The project's networks have no such chain.
- A lane of 25 nodes with a pair fills 312 of its 320 slots, which touches only two to six lanes;
  the derivative's peak workload therefore has 26 nodes in every lane.
- The kit's density rules are not run; its extra rules ran once (`runs/drc_extra.rst`).

## Derivative hns3

Three copies of the hardened lane `hns3_lane` under the top `hns3` (hub, lane wiring and
repeaters), 960 updates a step, 12 SRAMs (`doc/spec.rst`, Derivative with three hardened lanes;
review rows D1 to D8 in `doc/design_review.rst`).

![routed top](runs/route_hns3.png)

Routed top `hns3` (build `hns3`, run `signoff-hns3-5`): the three lane bands under the top's
TopMetal1 straps, coincident with the lanes' supply pins, the hub column at the east edge with its
28 um straps, and the edge strips with their rings along the north and south edges. The lane alone
is `runs/route_hns3_lane.png`.

**The derivative's RTL freeze is declared at commit 2395a48, with its outline of 4,536.00 x
3,024.00 um (13.72 mm2) at 62.4% utilization at the floorplan** by the definition of `hns`, lanes
in bands of 4,193.28 x 975.24 um and a hub column 322.56 um wide (`runs/trial_synthesis3.rst`).
**After the freeze the outline grew to 4,536.00 x 3,054.24 um (13.85 mm2, 61.7%)**: each edge strip
is 15.12 um higher, so that its ring carries the taps' current within the top's share of the drop
(`doc/spec.rst`, Change of the outline after the freeze). The RTL did not change. That outline is
the one to lock. It is far above the Statement of Work's estimate of under 6 mm2, because the lane
is about seven times its planned size.

**Both levels of the derivative are signed off.** `signoff run signoff/hns3_lane.toml --record` at
commit 93e2485 (run `signoff-hns3_lane-3`, `build/signoff/hns3_lane`) gave SIGNOFF PASS, 29 checks;
the lane's layout has not changed since. `signoff run signoff/hns3.toml --record` at commit
2d2d3ff (run `signoff-hns3-5`, `build/signoff/hns3`) gave SIGNOFF PASS, 30 checks, with nothing in
`signoff/pending` for the derivative. Excerpts are in `runs/signoff_hns3.rst`. What changed for it
is in `runs/top.rst` (fourth round): the earlier runs failed only the top's static drop (1.163% VDD
and 1.283% VSS against 1.1%, `signoff-hns3-3`), most of which arose in the edge rings; the strips
grew, the VDD bar got Metal5 under it and the hub's straps went to 28 um, and the drop fell to
0.691% and 0.901%.

**`make signoff` rebuilds and judges every level of both products from a clean checkout** (run
`signoff-all-1`: clean clone of commit 0947331, empty HOME and build folder, 7,728 s). Every level's
final DEF came out byte for byte the same as the recorded runs', and the whole runs gave SIGNOFF
PASS at `hns` (32 checks), `hns3_lane` (30) and `hns3` (31) with every figure within 2% of
`runs/signoff.csv`. Every own check passed but `em-check-signoff` of `hns`, the tool item in
`signoff/pending` (2.720 again; its stand-in passed at 0.521), so the command exits non-zero for
that item alone (`runs/signoff_hns3.rst`). CI (`.ci/run`) passed on a clean clone of 0947331 with an
empty HOME in 2,571 s.

**With the directed survivor cases in the bench, the derivative was judged again.** `make
signoff-hns3` at commit da5fd00 on a new machine (runs `signoff-hns3_lane-4` and `signoff-hns3-6`,
8,400 s in all) rebuilt both levels from synthesis and gave SIGNOFF PASS at `hns3_lane` (30 checks)
and `hns3` (31), with the same slack, power and drop as the recorded runs, the top's control
mutants at 19 of 20, gate-level simulation passing on the longer bench, and every own check
passing (`runs/signoff_hns3.rst`, `runs/survivors3.rst`).

Figures of these runs and of the own checks on the same layouts (lane views of e90f26a; the own
checks of the top ran on the layout of `signoff-hns3-5`, with the lane's layout of
`signoff-hns3_lane-3`):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Updates a step, a lane, step length | 960, 320, 320 cycles | 960, 320, 320 | bench of both whole runs |
| Compiler fill at three lanes | 320 of 320 a lane | 320 of 320 in each | `python3 model/compiler.py --lanes 3 --derivative` |
| Lane cells | 250,000 | 126,556 after synthesis | `signoff-hns3_lane-3` |
| Top cells (hub) | 60,000 | 26,370 after synthesis | `signoff-hns3-5` |
| Lane setup and hold, alone, every mode | 0 ns | setup +0.255 ns slow, hold +0.089 ns fast | `signoff-hns3_lane-3` |
| Top setup and hold on the lane views, every mode | 0 ns | setup +0.406 ns slow, hold and removal +0.047 ns fast | `signoff-hns3-5` |
| Mutants, lane level / top | 26 of 30 | 29 of 30 (control 16 of 20) / 26 of 30 (control 19 of 20) | `signoff-hns3_lane-4` / `signoff-hns3-6` |
| Coverage, lane level / top | 90% | 98.16% lines, 98.64% branches / 97.64% lines, 97.56% branches | `signoff-hns3_lane-4` / `signoff-hns3-6` |
| Static IR, top's share, lanes at 128.7 mW each | 1.1% | 0.691% VDD, 0.901% VSS at the hub's clock root by the east edge (1.163%, 1.283% before the strips grew, `signoff-hns3-3`) | `signoff-hns3-5` |
| Antenna, DRC, LVS at the top | clean | clean; the lanes judged by their own run | `signoff-hns3-5` |
| Flat setup / hold, every mode (own check) | 0 ns | func and mbist setup +0.016 ns (inside lane 0), hold +0.042 ns; shift setup +2.193 ns, hold +0.010 ns (core_rst_n into the core reset synchronizer, fast) | `make flat-timing DESIGN=hns3` |
| Flat clock, root to each lane pin, slow | 0.7 ns, equal within 50 ps | 0.585, 0.593, 0.568 ns (25 ps apart) | `make flat-clock DESIGN=hns3` |
| Flat insertion and skew, slow | 3.0 ns, 0.6 ns | 2.642 ns, 0.381 ns | `make flat-clock DESIGN=hns3` |
| Typical timing, each level and flat (own check) | 0 ns | func setup / hold: lane +0.553/+0.126, top +1.316/+0.238, flat +1.214/+0.010 ns | `make typical-timing3 DESIGN=hns3` |
| Flat IR and electromigration at the sign-off powers (own check) | top 1.1%, lane 0.5%, all 1.6%; 35% of DC limits | top share to the hub's rails 1.025% VDD and 0.876% VSS at the clock root, to the lanes' pins 0.854% and 0.822%; lanes 0.28% at most; worst cell 1.025% of the whole 1.6%; EM 0.491 (Metal5 bridge in the south strip) | `make flat-em DESIGN=hns3` |
| Scan shift, four-state reset, gate-level BIST (own checks) | every chain, no X, fault flagged | 45 chains, 0 mismatches; no unknown control output; a stuck bit in each of the 12 SRAMs flagged | `make scan-check3 x-check3 bist-fault3` |
| Floorplan check, both levels (own check) | bands, pins, straps, taps, chains | pass at both levels (top 66.89% of the core less SRAMs and halos) | `make check-floorplan3` |
| Lane views read back (own check) | LEF pins and taps, Liberty within 5 ps | 898 pins; 39 figures a corner within 5 ps | `make views-check DESIGN=hns3_lane` |
| Convergence at three lanes | 1 mm | 4.8e-5 m on the 78-node workload | `make converge-check DESIGN=hns3` |

Each own check of the derivative has a `-bad` target that plants its bad input in a copy and
passes only when the check fails there; every one was seen to fail on it.

Open at the derivative (`runs/top.rst`, `runs/checks3.rst`):
- Flat hold is thin in two places, both passing: core_rst_n into the core reset synchronizer in
  shift at the fast corner (+0.010 ns) and sense_tdata[46] at the typical corner (+0.010 ns).
- Mutant survivors: at the top a reset synchronizer stage (5, 31), the March address order (7), the
  coefficient SRAM's test_mode gate (11) and mbist_fail (110); at the lane the March address order
  (20), the BIST drain count (90), the lane's bist_done reset (91) and the idle flag's drain count
  and ring terms (94, 105). Each is argued from the specification's rules, with probe figures for 94
  and 105, and none has a test or a proof (`runs/survivors3.rst`). Directed cases for the FIFO
  entry and node file survivors 97 and 103 catch both (runs `mut3new`, `mut3lnew`).
- The twelve bench runs take 48 s on the current machine, over the 40 s above which the sign-off
  command notes that gate-level and mutant runs slow down (44 s before the directed cases of
  `runs/survivors3.rst`).
- In shift the tester must drive core_rst_n within 2 ns of core_clk's edge (`doc/integration.rst`);
  this budget is the project's, chosen so that the crossing into the ring clock's synchronizer
  keeps its 7.8 ns bound.

## Use

Tools needed: the installed `signoff` command (the project's sign-off), the synthesis, place and
route, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout,
ImageMagick for the README's picture, and Python 3 with NumPy.

| Command | Does |
|---|---|
| `make ci` | the test command: for `hns`, model and FP unit checks, the bench, mutants and coverage through the sign-off command, synthesis to the ECO stage, the floorplan check, the early sign-off run, router markers and slack against `signoff/pending`, the scan, reset and BIST simulations of the routed netlist with their failing inputs, and equivalence; for `hns3`, the bench and coverage at three lanes, both levels through the ECO stage with their early sign-off runs, and the scan, reset and BIST simulations of the routed top with their failing inputs |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish` | one flow stage each, with a saved database under `build/DESIGN/`, rerun when the content of its inputs changes; `DESIGN=hns` (default), `hns3_lane` or `hns3` |
| `make views` | hand-off views in `build/DESIGN/views/` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode); `make copy-views` copies the LEF and Liberty to `views/` |
| `make signoff` | every level of both products: `hns`, then `hns3_lane`, then `hns3`, each a whole sign-off run and its own checks; `make signoff-hns` and `make signoff-hns3` do one product |
| `make check-floorplan`, `clock-check`, `typical-timing`, `views-check`, `em-check`, `em-check-signoff`, `scan-check`, `x-check`, `bist-fault`, `converge-check` | the own checks of `hns` |
| `make DESIGN=hns3 check-floorplan3`, `flat-timing`, `flat-clock`, `typical-timing3`, `flat-em`, `scan-check3`, `x-check3`, `bist-fault3`, `converge-check`, each with its `-bad` (or `-broken`) target | the own checks of the derivative |
| `make DESIGN=hns3 survivor-probes` | the three-lane bench on the RTL with the FIFO and idle probes bound in; prints their figures and judges nothing (`runs/survivors3.rst`) |
| `make drc-extra BUILD=build/pair3` | the kit's extra DRC rules on a layout of `hns` |
| `make readme-picture`, `DESIGN=hns3 readme-picture` | the layout pictures |
| `python3 model/gen_cases.py --lanes 1` | regenerates `tests/cases/lanes1/`; `--lanes 3 --derivative` writes `tests/cases3/lanes3/` |

`build/` is a link to a folder outside the checkout, or a plain folder in CI. Tool versions and which
tool runs each step are in `tools/README.rst`.
