# Sapote-HNS

Sapote-HNS is the hydraulic network solver block of a transmission-controller hardware-in-the-loop
simulator ASIC, in IHP SG13G2 at 128 MHz. It advances the hydraulic circuit by one 2.5 us model step
every 320 cycles: pipes by the method of characteristics through SRAM delay lines, nodes by damped
Newton sweeps on the square-root flow law, with valve-joined node pairs solved together, vapor
clamping and cavity volume. Valve positions stream in and node pressures and flows stream out over
AXI4-Stream ports on the east edge, the model is loaded over a north-edge stream, and a 25 MHz
register ring on the south edge controls it (`doc/spec.rst`, `doc/interface.rst`,
`doc/integration.rst`).

The same sources build two products:

| Product | Levels | Lanes, updates a step | Release |
|---|---|---|---|
| `hns` | one flat level, 4 SRAMs | 1, 320 | 1.0, commit fedaac4 |
| `hns3` | `hns3_lane` hardened once, `hns3` top with three copies and the hub, 12 SRAMs | 3, 960 | 1.1, commit c497802 |

![hns3 structure](runs/route_hns3.png)

The derivative `hns3` at its frozen outline of 4,536.00 x 3,024.00 um (layout of commit c497802): the three
lane instances as blue outlines with their names, the hub's standard cells in the column at the
east edge (red), and the edge strips with the rings' VDD and VSS bars (grey) and the six tap pairs
(orange) on the north and south edges. Wires, straps and the lanes' contents are not drawn. The
routed one-lane block is `runs/route.png`.

## Targets and results of hns (release 1.0)

Figures from the whole sign-off run `signoff-rel1` (commit 452ba8c) and the release run
`signoff-release` (commit fedaac4, `runs/release.rst`), unless the run column names another.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Updates per lane and step, step length | 320, 320 cycles | 320, 320 | `signoff-rel1` goals |
| Outline | 4,340,000 to 4,341,000 um2 | 2,551.68 x 1,701.00 um (4,340,408 um2) | `signoff-rel1` goals |
| Setup, every mode, slow corner | 0 ns | +0.236 ns (func, mbist), shift +2.178 ns | `signoff-rel1` slack |
| Hold, every mode | 0 ns | +0.076 ns (fast) | `signoff-rel1` slack |
| Typical corner setup and hold (own check) | 0 ns | +1.296 / +0.130 ns | `make typical-timing`, `pair3` |
| Clock insertion and skew, slow (own check) | 3.0 ns, 0.6 ns | 2.049 ns, 0.314 ns | `make clock-check`, `pair3` |
| Static IR drop at the workload | 1.6% | 0.32% at 165.8 mW | `signoff-rel1` ir |
| Electromigration (own check) | 35% of DC limits at 1.25 x peak | 0.521 in the stand-in; 2.72 on the sign-off run's own currents (tool item) | `make em-check`, `em-check-signoff` |
| Node solve convergence (own check) | 1 mm | 3.6e-5 m | `make converge-check` |
| DRC, LVS, router markers | clean | clean | `signoff-rel1` |
| Scan, four-state reset, gate-level BIST, equivalence (own checks) | pass | pass | `pair3` |
| Cells | 200,000 at synthesis | 144,858 | `signoff-rel1` size |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 control | 97.30% lines, 97.34% branches; 26 of 30, 19 of 20 | `signoff-rel1` |

## Targets and results of hns3 (release 1.1)

Release 1.1 is commit c497802: both levels rebuilt from a clean checkout and judged by whole
sign-off runs, with every own check (`runs/release_1_1.rst`). The lane gave SIGNOFF PASS in its recorded run
(`signoff-hns3_lane-5`) and with the release bars (`signoff-hns3_lane-rel`). The top gave SIGNOFF
PASS, 32 checks, in its whole recorded run at the frozen outline on the same build
(`signoff-hns3-8`, commit 50dd8e4, which mends a fault command that could not run in the run's copy
of the build, `signoff-hns3-7`). The top's release-bar run (`signoff-hns3-rel`) fails one item: the
fault planted only at a release is the flat IR and electromigration check's, whose command already
fails on the clean layout for the miss listed under Open. CI passed on a clean clone of c497802
(3,888 s, `ci-13`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Updates a step, a lane, step length | 960, 320, 320 cycles | 960, 320, 320 | `signoff-hns3-8` goals |
| Outline, frozen at RTL freeze | 13,716,500 to 13,717,300 um2, 3:2 | 4,536.00 x 3,024.00 um (13,716,864 um2) | `signoff-hns3-8` goals, `check-floorplan3` |
| Lane setup and hold, alone, every mode | 0 ns | +0.255 ns slow, +0.089 ns fast | `signoff-hns3_lane-5` |
| Top setup and hold on the lane views, every mode | 0 ns | +0.263 ns slow (shift +2.101), +0.037 ns fast | `signoff-hns3-8` |
| Flat setup and hold of the whole derivative (own check) | 0 ns | +0.2547 ns (inside lane 1, slow), shift +2.114 ns; +0.0375 ns (scan_out[42], fast) | `rel11-hns3` flat-timing |
| Flat clock, root to each lane pin, slow | 0.7 ns | 0.594, 0.595, 0.614 ns | `rel11-hns3` flat-clock |
| Static IR, top's share, lanes at 128.7 mW each | 1.2% | 0.877% VDD, 0.888% VSS | `signoff-hns3-8` |
| Static IR, lane's share | 0.4% | 0.108% VDD, 0.118% VSS | `signoff-hns3_lane-5` |
| Flat IR by share and electromigration (own check) | 1.2%, 0.4%, 1.6%; 35% of DC limits | top share to the hub's rails 1.244% VDD (miss), lanes 0.286%, all 1.244%; EM 0.723 | `rel11-flat-em` |
| DRC, LVS, antenna at both levels | clean | clean | `signoff-hns3_lane-5`, `signoff-hns3-8` |
| Hand-off views read back (own check) | LEF, taps, GDS; Liberty within 5 ps of flat timing | pass, worst 3.6 ps | `rel11-hns3` views-check |
| Power at the workload | | 425.5 mW (lanes 128.7 mW each) | `signoff-hns3-8` |
| Cells after synthesis, lane / hub | 250,000 / 60,000 | 126,556 / 26,370 | `signoff-hns3_lane-5`, `signoff-hns3-8` |
| Coverage, lane / top | 90% | 98.16% / 97.64% lines | `signoff-hns3_lane-5`, `signoff-hns3-8` |
| Mutants, lane / top | 26 of 30, 14 of 20 control | 29 of 30 (16 of 20) / 26 of 30 (19 of 20) | `signoff-hns3_lane-5`, `signoff-hns3-8` |

## Status

Closed: both products are built by `make` from synthesis to GDS and hand-off views at full size,
and judged by whole sign-off runs and the project's own checks, each of which was seen to fail on
its bad input. Releases are described in `runs/release.rst` (1.0) and `runs/release_1_1.rst` (1.1); the runs before them in
`runs/history.rst`, `runs/top.rst`, `runs/checks3.rst` and the other records in `runs/`
(table `runs/runs.csv`).

Open:
- The flat IR check of the derivative (`make DESIGN=hns3 flat-em`) reads the top's share to the
  hub's rails at 1.244% VDD against 1.2%, at the clock root buffer by the hub's east edge; the
  sign-off run's drop passes at 0.877%, and all levels together stay under 1.6%
  (`signoff/pending`: flat-ir3, `runs/release_1_1.rst`).
- The top's release bars fail on that check's release fault (`signoff-hns3-rel`), so release 1.1
  is signed off by the recorded runs of both levels and the lane's release run, not by the top's.
- Mutant survivors without a test: top 5, 7, 11, 31 and control 110; lane 20 and control 90, 91,
  94, 105, each argued in `runs/survivors3.rst`, with no proof.
- The twelve bench runs take 48 s on this machine, over the 40 s at which the sign-off command
  notes that gate-level and mutant runs slow down.
- The flow, and the committed views of `hns` and `hns3_lane`, use the kit's 0.1.4 cell Liberty and
  the router's extraction; sign-off and flat timing read the platform's 0.1.3 Liberty and OpenRCX.
  Inside the lane the flow reads setup up to 0.26 ns worse than sign-off; the effect on the lane
  views' hold arcs was not measured (`runs/flat_gap.rst`).
- Electromigration of `hns` on the sign-off run's own currents (`signoff/pending`, tool item;
  stand-in passes at 0.521).
- In shift the tester must drive core_rst_n within 2 ns of core_clk's edge, the project's own
  budget (`doc/integration.rst`).

## Use

Tools needed: the installed `signoff` command (the project's sign-off), the synthesis, place and
route, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout,
ImageMagick for the pictures, and Python 3 with NumPy.

| Command | Does |
|---|---|
| `make ci` | the test command (`.ci/run`): model and unit checks, the bench of every level with mutants and coverage, all three levels through the ECO stage with their early sign-off runs, router markers and slack against `signoff/pending`, the floorplan checks, equivalence of every level's routed netlist, and the gate-level scan, reset and BIST checks with their failing inputs |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish` | one flow stage each, saved under `build/DESIGN/`, redone when its inputs' content changes; `DESIGN=hns` (default), `hns3_lane` or `hns3` |
| `make views`, `views-check`, `copy-views` | hand-off views in `build/DESIGN/views/`, read back against the layout, and the LEF and Liberty copied to `views/` |
| `make signoff` | every level of both products, each a whole sign-off run and its own checks, equivalence of its final netlist among them; `signoff-hns`, `signoff-hns3` do one product, and `HNS3_SIGNOFF_FLAGS=--record` writes the derivative's figures to `runs/signoff.csv`, which a later `signoff run ... --release` compares with |
| `make check-floorplan`, `clock-check`, `typical-timing`, `em-check`, `scan-check`, `x-check`, `bist-fault`, `converge-check` | the own checks of `hns` |
| `make DESIGN=hns3 check-floorplan3`, `flat-timing`, `flat-clock`, `typical-timing3`, `flat-em`, `scan-check3`, `x-check3`, `bist-fault3`, each with its `-bad` or `-broken` target | the own checks of the derivative |
| `make DESIGN=hns3 readme-picture` | the picture above |

`build/` is a link to a folder outside the checkout, or a plain folder in CI. Tool versions and which
tool runs each step are in `tools/README.rst`.
