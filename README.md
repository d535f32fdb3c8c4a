# Sapote-HNS

Sapote-HNS is the hydraulic network solver block of a transmission-controller hardware-in-the-loop
simulator ASIC, in IHP SG13G2 at 128 MHz. It advances the hydraulic circuit by one 2.5 us model step
every 320 cycles: pipes by the method of characteristics through SRAM delay lines, nodes by damped
Newton sweeps on the square-root flow law, with vapor clamping and cavity volume. Valve positions
stream in and node pressures and flows stream out over AXI4-Stream ports on the east edge, the
model is loaded over a north-edge stream, and a 25 MHz register ring on the south edge controls it.

The block has one solver lane (LANES = 1): trial synthesis put a lane at about 96,000 cells, so
the lane count went below its planned range of 3 to 6 (`runs/trial_synthesis.rst`).

![placed layout](runs/place.png)

Placed layout, run `int-place` (commit f0ed4e4): one lane column with its four SRAMs in two strips,
the hub column at the east edge.

## Targets and results

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Updates per lane and step | at least 320 | 320 (model fill report and bench `workload`) | bench, see below |
| Step length | at most 320 cycles | 320 | bench `workload` |
| Core clock | 7.8125 ns | placed WNS -0.48 ns, before the clock tree and repair | `int-place`, f0ed4e4 |
| Hold | 0 ns | -0.68 ns at placement (SRAM data inputs, not yet repaired) | `int-place`, f0ed4e4 |
| Cells (limit file) | 200,000 planned, 300,000 at synthesis | 116,266 after synthesis, 127,830 placed | `trial-synth-l1`, `int-place` |
| Outline | 3:2, 62% starting utilization | 2,551.68 x 1,701.00 um, 61.9% | `int-place`, f0ed4e4 |
| Static IR drop | 1.6% at the workload | not measured yet | |
| Electromigration | 35% of DC limits at 1.25 x peak | not measured yet | |
| Clock insertion and skew | 3.0 ns, 0.6 ns | not measured on a routed design yet | |
| Sign-off | SIGNOFF PASS | not run whole; early run passes lock, sdc, constrained, exceptions | `int-place` |

## Status

Closed:
- Specification, interface and review table (`doc/`), reference model with schedule compiler and
  case generator (`model/`), test cases (`tests/cases/`).
- RTL of every unit (`rtl/`), the FP32 units' own vector tests (`tests/fp/`).
- Constraints for the func, shift and mbist modes (`constraints/`), synthesis, floorplan, power grid,
  scan swap and stitching, and placement at full size.
- Equivalence of the synthesized netlist with the RTL (`make eqcheck`).

Open:
- Clock tree, routing, GDS and the whole sign-off run: scripts are being brought up; the first
  routed attempts left router violations.
- The node solve does not converge valve-joined node pairs in eight sweeps (up to 1.24 m against a
  converged double-precision solution on the one-lane workload; `model/converge.py`). See
  `doc/spec.rst`, section Numerics.
- Coverage and RTL freeze are not declared.

Open items that the sign-off command sees stand in `signoff/pending` and `tb/pending`.

## Use

Tools needed: the installed `signoff` command (the project's sign-off), the synthesis, place and route,
simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD and KLayout, and
Python 3 with NumPy.

| Command | Does |
|---|---|
| `make ci` | the test command: model and FP unit checks, the bench through the sign-off command, synthesis, placement, the early sign-off run, the floorplan check and equivalence |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | one flow stage each, with a saved database under `build/hns/` |
| `make model` | hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | the whole sign-off run |
| `python3 model/gen_cases.py --lanes 1` | regenerates `tests/cases/lanes1/` |

`build/` is a link to a folder outside the checkout, or a plain folder in CI. Runs and their records
are in `runs/`.
