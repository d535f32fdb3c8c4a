# Sapote-HNS

Sapote-HNS is the hydraulic network solver block of a transmission-controller hardware-in-the-loop
simulator ASIC, in IHP SG13G2 at 128 MHz. It advances the hydraulic circuit by one 2.5 us model step
every 320 cycles: pipes by the method of characteristics through SRAM delay lines, nodes by damped
Newton sweeps on the square-root flow law, with vapor clamping and cavity volume. Valve positions
stream in and node pressures and flows stream out over AXI4-Stream ports on the east edge, the
model is loaded over a north-edge stream, and a 25 MHz register ring on the south edge controls it.

The block has one solver lane (LANES = 1): trial synthesis put a lane at about 96,000 cells, so the
lane count went below its planned range of 3 to 6 (`runs/trial_synthesis.rst`).

![routed layout](runs/route.png)

Routed layout of run `rc1` (commit 2d2871d, the same layout as run `pdnfix`): the lane's four SRAMs
in two strips, the lane's logic in the channel between them and the hub column at the east edge.

**The block is not signed off.** `make signoff` from a clean checkout of commit 437cad9 (run
`signoff-final`) gives SIGNOFF PASS, with every recorded figure within 2% of `runs/signoff.csv`
(`runs/signoff_rc.rst`). One of the project's own checks fails, the convergence of valve-joined
node pairs, and electromigration passes only in a stand-in analysis, because the sign-off run's
grid solver shorts the cell rails in its pin model. Both stand in `signoff/pending`.

## Targets and results

Figures from the whole sign-off run `signoff-rc2` (commit 2e1f64c, layout `rc1`, SIGNOFF PASS)
unless the last column names another run. `signoff-final` (`make signoff` at commit 437cad9)
rebuilt the same databases, passed again with the same figures and ran every own check after it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Updates per lane and step | at least 320 | 320 | `signoff-rc2` goals |
| Step length | at most 320 cycles | 320 | `signoff-rc2` goals |
| Setup, every mode, slow corner with OCV | 0 ns | +0.102 ns (func and mbist), shift +0.483 ns | `signoff-rc2` slack |
| Hold, every mode, slow and fast | 0 ns | +0.031 ns (fast, every mode) | `signoff-rc2` slack |
| Setup and hold at the typical corner (own check) | 0 ns | setup +1.356 ns, hold +0.140 ns, every mode | `make typical-timing`, rc1 |
| Clock insertion delay (own check) | at most 3.0 ns | 1.888 ns slow, 1.197 typical, 0.791 fast | `make clock-check`, rc1 |
| Clock skew (own check) | at most 0.6 ns | 0.359 ns slow, 0.212 typical, 0.137 fast | `make clock-check`, rc1 |
| Clock trunks (own check) | double width and spacing | 1,470.9 um of trunk, all double width | `make clock-check`, rc1 |
| Static IR drop at the workload | at most 1.6% | 0.28% (3.4 mV) at 140.3 mW; 0.38% in the EM stand-in's analysis | `signoff-rc2` ir, `make em-check` |
| Electromigration (own check) | 35% of DC limits at 1.25 x peak | stand-in passes at 0.447 (Metal5; Metal1 0.399, vias 0.138); on the sign-off run's own currents Metal1 1.10 and pin segments 1.72, an artefact of its solver's pin model | `make em-check` and `em-check-signoff`, rc1 and `signoff-rc1` |
| Node solve convergence (own check) | converged solution | **fails**: valve-joined pairs up to 1.24 m off after 8 sweeps | `make converge-check` |
| Router DRC | 0 | 0 | `rc1` route |
| DRC (kit main rules) and LVS | clean | 0 violations, LVS 12 of 12 | `signoff-rc2` drc, lvs |
| Scan shift through every chain (own check) | every chain | 16 chains (15 of 1,379 to 1,380, ring chain 172), 0 mismatches | `make scan-check`, rc1 |
| No unknown control output after reset (own check) | none | 0 of about 3,700 samples a run, RTL and routed netlist | `make x-check`, rc1 |
| Gate-level BIST with stuck SRAM bits (own check) | fail flagged | fault-free passes, a stuck bit in each of the four SRAMs fails | `make bist-fault`, rc1 |
| Equivalence, routed netlist and RTL | equivalent | equivalent | `make equivalence`, rc1 |
| Cells | 200,000 at synthesis (limits) | 115,528 after synthesis, 133,300 placed | `signoff-rc2` size |
| Outline | 3:2, 62% starting utilization | 2,551.68 x 1,701.00 um (4.34 mm2), 61.90% | `rc1` floorplan |
| Coverage | 90% of lines and branches | 96.66% lines, 96.86% branches | `signoff-rc2` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff-rc2` mutants |

Runs are described in `runs/` (table `runs/runs.csv`, latest record `runs/signoff_rc.rst`).

## Status

RTL freeze is declared at commit 1cae6fc; the outline and its derivation are in `doc/spec.rst`
(Floorplan, RTL freeze and outline).

Closed:
- Specification, interface, integration notes and review table (`doc/`), reference model with schedule compiler and
  case generator (`model/`), test cases (`tests/cases/`), the FP32 units' vector tests (`tests/fp/`).
- RTL of every unit (`rtl/`) and a self-checking bench of twelve runs (`tb/hns_tb.sv`), bit-exact
  against the model, with coverage and mutants at their bars.
- Constraints for the func, shift and mbist modes (`constraints/`); the early sign-off run passes.
- Synthesis, floorplan, power grid with six taps per rail, scan (15 balanced core chains and one
  ring chain), placement, clock tree, routing with no router violation, fill, GDS and hand-off views,
  all from `make` at full size.
- Every check of the sign-off command on the routed layout in one whole run (SIGNOFF PASS, with its
  main figures in `runs/signoff.csv`), and the own checks of scan shift, four-state reset,
  gate-level BIST with faults, clock tree, typical-corner timing, floorplan and equivalence of the
  routed netlist.

Open:
- Electromigration (`signoff/pending`: em, a tool item). On the sign-off run's own current files
  the Metal1 rails reach 1.10 and pin segments 1.72 of the limit. The solver joins every rectangle
  of a cell's supply pin to one node through 1 mOhm, which shorts the rail across each cell and
  draws lateral current through the short rail pieces between cells (`runs/em.rst`). The stand-in
  (`make em-check`) solves the same grid with each cell meeting its rail at one point and passes at
  0.447, Metal1 0.399.
- Convergence of valve-joined node pairs (`signoff/pending`: converge). Each node update sees its
  neighbours' heads of the sweep before, so a pair joined by a stiff valve converges only by
  s / (A + s) per sweep. Solving such a pair as one update needs the partner's residual and a 2 x 2
  determinant inside the Newton loop, which would take the loop from 25 cycles to about the
  specification's bound of 30 and leave slots empty at the peak workload (an estimate). That is an
  architecture change that needs its own design review.
- Multi-lane schedules. The schedule compiler places the scatters of all lanes with the exchange
  ring in view, and every test case passes its ring replay at one to six lanes
  (`runs/compiler_lanes.rst`). Another network can still be rejected by the replay, and the bench
  has run only at the built LANES = 1.

## Use

Tools needed: the installed `signoff` command (the project's sign-off), the synthesis, place and
route, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD and KLayout,
and Python 3 with NumPy.

| Command | Does |
|---|---|
| `make ci` | the test command: model and FP unit checks, the bench, mutants and coverage through the sign-off command, synthesis to detailed routing, the floorplan check, the early sign-off run, router markers and slack against `signoff/pending`, the scan, reset and BIST simulations of the routed netlist with their failing inputs, and equivalence of the routed netlist |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | one flow stage each, with a saved database under `build/hns/`, rerun when the content of its inputs changes |
| `make model` | hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | the whole sign-off run, then every own check on the same layout |
| `make check-floorplan`, `clock-check`, `typical-timing`, `em-check`, `em-check-signoff`, `scan-check`, `x-check`, `bist-fault`, `converge-check` | the project's own checks |
| `make picture` | the layout picture |
| `python3 model/gen_cases.py --lanes 1` | regenerates `tests/cases/lanes1/` |

`build/` is a link to a folder outside the checkout, or a plain folder in CI.
