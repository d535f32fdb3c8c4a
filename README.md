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

Routed layout, run `pdnfix` (commit 9e55349): the lane's four SRAMs in two strips, the lane's logic
in the channel between them and the hub column at the east edge.

**The block is not signed off.** No whole sign-off run has completed on one layout yet; the items
still open are listed below and in `signoff/pending`.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Updates per lane and step | at least 320 | 320 | bench `workload`, sign-off `bench` |
| Step length | at most 320 cycles | 320 | bench `workload` |
| Setup, every mode, slow corner with OCV | 0 ns | +0.102 ns (func and mbist at slow); shift +0.483 ns | `signoff-pdnfix`, 9e55349 |
| Hold, every mode, slow and fast | 0 ns | +0.031 ns (fast, every mode) | `signoff-pdnfix`, 9e55349 |
| Clock insertion delay (own check) | at most 3.0 ns | 1.905 ns slow, 1.213 typical, 0.797 fast | `route-1`, e429a25 |
| Clock skew (own check) | at most 0.6 ns | 0.385 ns slow, 0.242 typical, 0.155 fast | `route-1`, e429a25 |
| Static IR drop at the workload | at most 1.6% | 0.28% (3.4 mV) at 140.3 mW | `signoff-pdnfix`, 9e55349 |
| Electromigration (own check) | 35% of DC limits at 1.25 x peak | fails: Metal1 rails 1.10, cell-pin segments 1.73, near the south VSS tap; Metal5 0.43, vias 0.19 | `signoff-int2` currents, e9c669d |
| Router DRC | 0 | 0 | `pdnfix`, 9e55349 |
| DRC (main rules) and LVS (kit decks) | clean | both pass (3 of 3, 12 of 12) | `signoff-pdnfix-decks`, 9e55349 |
| Cells (limits) | 300,000 at synthesis | 116,266 after synthesis, about 134,700 routed without fill | `trial-synth-l1`, `route-1` |
| Outline | 3:2, 62% starting utilization | 2,551.68 x 1,701.00 um, 61.9% | `int-place`, f0ed4e4 |
| Coverage | 90% of lines and branches | passes | `signoff-int2`, 3ea17ba |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | `signoff-int2`, 3ea17ba |

Runs are described in `runs/` (table `runs/runs.csv`); sign-off runs are `signoff run
signoff/hns.toml -D build=build/NAME`.

## Status

Closed:
- Specification, interface and review table (`doc/`), reference model with schedule compiler and
  case generator (`model/`), test cases (`tests/cases/`), the FP32 units' vector tests (`tests/fp/`).
- RTL of every unit (`rtl/`) and a self-checking bench of twelve runs (`tb/`), bit-exact against the
  model; coverage passes.
- Constraints for the func, shift and mbist modes (`constraints/`); the early sign-off run passes.
- Synthesis, floorplan, power grid, scan (15 balanced core chains and one ring chain), placement,
  clock tree, routing with no router violation, fill and GDS, all at full size from `make`.
- Equivalence of the placed netlist with the RTL (`make equivalence`), gate-level simulation of every
  bench run on the synthesized and final netlists (sign-off `gatesim`).

Open:
- A whole sign-off run on one layout. The one on run `int2` was stopped by the machine's memory
  during the DRC deck's extra rules; the decks now run the main rules only, as at a release. On the
  final layout `pdnfix` every layout, timing and deck group has passed in two partial runs, but
  the function groups, goals, faults and record have not run on it.
- Mutants: 25 of 30 caught against 26 needed; the five survivors are not visible at the ports under
  the specification's rules (`signoff/pending`).
- The sign-off register comparison (`rtl`) could not pair the head file, node file and Newton index
  pipeline registers by name; they are listed under `[[retimed]]` with the equivalence proof, which
  is not yet confirmed by a sign-off run.
- The node solve does not converge valve-joined node pairs in eight sweeps (up to 1.24 m against a
  converged double-precision solution on the one-lane workload; `model/converge.py`, listed in
  `signoff/pending`).
- Not written yet: the scan shift simulation through every chain, the four-state check that no
  control output is unknown after reset, and the exchange ring replay in the schedule compiler.
  RTL freeze is not declared.

## Use

Tools needed: the installed `signoff` command (the project's sign-off), the synthesis, place and
route, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD and KLayout,
and Python 3 with NumPy.

| Command | Does |
|---|---|
| `make ci` | the test command: model and FP unit checks, the bench and mutants through the sign-off command, synthesis and placement, the floorplan check, the early sign-off run and equivalence |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | one flow stage each, with a saved database under `build/hns/` |
| `make model` | hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make check-floorplan`, `clock-check`, `picture` | the project's own checks and the layout picture |
| `make signoff` | the whole sign-off run |
| `python3 model/gen_cases.py --lanes 1` | regenerates `tests/cases/lanes1/` |

`build/` is a link to a folder outside the checkout, or a plain folder in CI.
