# Sapote-HNS

Sapote-HNS is the hydraulic network solver block of a transmission-controller hardware-in-the-loop
simulator ASIC, in IHP SG13G2 at 128 MHz. It advances the hydraulic circuit by one 2.5 us model step
every 320 cycles: pipes by the method of characteristics through SRAM delay lines, nodes by damped
Newton sweeps on the square-root flow law, with valve-joined node pairs solved together, vapor
clamping and cavity volume. Valve positions stream in and node pressures and flows stream out over
AXI4-Stream ports on the east edge, the model is loaded over a north-edge stream, and a 25 MHz
register ring on the south edge controls it. The block has one solver lane (LANES = 1,
`runs/trial_synthesis.rst`).

![routed layout](runs/route.png)

Routed layout of run `pair3`: the lane's four SRAMs in two strips, the lane's logic in the channel
between them and the hub column at the east edge.

**Release 1.0 is commit fedaac4, and the block is signed off at it.**
`make signoff` in a clean checkout of that commit with an empty HOME (run `signoff-release`) rebuilt
the same layout and gave SIGNOFF PASS: 32 checks, every planted fault caught, and every recorded
figure within 2% of `runs/signoff.csv`; the sign-off command's release bars (`--release`) pass on
the same build too (`runs/release.rst`). Every own check passes but one, which
stands in `signoff/pending` as a tool item: electromigration judged on the sign-off run's own
currents, whose solver shorts the cell rails. Its stand-in passes. Later commits change only
documents and run records.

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
- A lane of 25 nodes with a pair fills 312 of its 320 slots, which touches only two to six lanes.
  The bench has run only at the built LANES = 1.
- The kit's extra DRC rules and density are not run (`[decks] extra_rules = false`).

## Use

Tools needed: the installed `signoff` command (the project's sign-off), the synthesis, place and
route, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout,
ImageMagick for the README's picture, and Python 3 with NumPy.

| Command | Does |
|---|---|
| `make ci` | the test command: model and FP unit checks, the bench, mutants and coverage through the sign-off command, synthesis to the ECO stage, the floorplan check, the early sign-off run, router markers and slack against `signoff/pending`, the scan, reset and BIST simulations of the routed netlist with their failing inputs, and equivalence of the routed netlist |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish` | one flow stage each, with a saved database under `build/hns/`, rerun when the content of its inputs changes |
| `make views` | hand-off views in `build/hns/views/` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode); `make copy-views` copies the LEF and Liberty to `views/` |
| `make signoff` | the whole sign-off run, then every own check on the same layout |
| `make check-floorplan`, `clock-check`, `typical-timing`, `views-check`, `em-check`, `em-check-signoff`, `scan-check`, `x-check`, `bist-fault`, `converge-check` | the project's own checks |
| `make readme-picture` | the layout picture |
| `python3 model/gen_cases.py --lanes 1` | regenerates `tests/cases/lanes1/` |

`build/` is a link to a folder outside the checkout, or a plain folder in CI. Tool versions and which
tool runs each step are in `tools/README.rst`.
