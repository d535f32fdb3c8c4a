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
| `hns` | one flat level, 4 SRAMs | 1, 320 | 1.2, commit 82ef45b (1.0 fedaac4) |
| `hns3` | `hns3_lane` hardened once, `hns3` top with three copies and the hub, 12 SRAMs | 3, 960 | 1.2, commit 82ef45b (1.1 c497802) |

![hns3 structure](runs/route_hns3.png)

The derivative `hns3` at its frozen outline of 4,536.00 x 3,024.00 um (layout of commit 82ef45b): the three
lane instances as blue outlines with their names, the hub's standard cells in the column at the
east edge (red), and the edge strips with the rings' VDD and VSS bars (grey) and the six tap pairs
(orange) on the north and south edges. Wires, straps and the lanes' contents are not drawn. The
routed one-lane block of release 1.0 is `runs/route.png`.

Release 1.2 mends the BIST_EN clear under a core reset (both products), times both reset pins in
shift at every flip-flop, proves every level's final netlist equal to the RTL, and extends the
derivative's CI to its routed layouts (`runs/release_1_2.rst`). From a clean clone with an empty
HOME, `make` rebuilt the layouts and views of `hns` and the lane byte for byte, and their runs with
the release bars (`--release`) give SIGNOFF PASS (`rel12-hns-rel`, `rel12-lane-rel`). The top's run
with the release bars gives SIGNOFF PASS on a rebuild of all three levels at commit 1bec455
(`s13-top-rel`), after the lane's whole run `s13-lane` (SIGNOFF PASS). `hns` and the top of `hns3`
were laid out again for release 1.2; the lane's layout and views are unchanged. CI runs its steps
side by side and passed on a clean clone of 35bdb71 with an empty HOME in 2,176 s (`ci-18`).

## Targets and results of hns (release 1.2)

Figures from the whole sign-off run `signoff-hns-12` (commit 82ef45b) and its own checks
(`rel12-hns-own`), unless the run column names another.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Updates per lane and step, step length | 320, 320 cycles | 320, 320 | `signoff-hns-12` goals |
| Outline | 4,340,000 to 4,341,000 um2 | 2,551.68 x 1,701.00 um (4,340,408 um2) | `signoff-hns-12` goals |
| Setup, every mode, slow corner | 0 ns | +0.223 ns (func, mbist), shift +2.221 ns | `signoff-hns-12` slack |
| Hold, every mode | 0 ns | +0.075 ns (fast) | `signoff-hns-12` slack |
| Reset removal and recovery in shift | 0 ns | +0.085 ns (ring_rst_n, fast), recovery +29.7 ns | `signoff-hns-12` slack |
| Typical corner setup and hold (own check) | 0 ns | +1.431 / +0.130 ns | `make typical-timing` |
| Clock insertion and skew, slow (own check) | 3.0 ns, 0.6 ns | 1.982 ns, 0.362 ns | `make clock-check` |
| Static IR drop at the workload | 1.6% | 0.325% at 164.4 mW | `signoff-hns-12` ir |
| Electromigration (own check) | 35% of DC limits at 1.25 x peak | 0.516 in the stand-in; 2.194 on the sign-off run's own currents (tool item) | `make em-check`, `em-check-signoff` |
| Node solve convergence (own check) | 1 mm | 4.5e-5 m | `make converge-check` |
| DRC, LVS, router markers | clean | clean | `signoff-hns-12` |
| Scan, four-state reset, gate-level BIST, equivalence of the final netlist (own checks) | pass | pass; equivalence proved in 49 minutes | `rel12-hns-own` |
| Cells | 200,000 at synthesis | 145,209 | `signoff-hns-12` size |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 control | 97.31% lines, 97.35% branches; 26 of 30, 18 of 20 (19 of 20 with the bench of a924dd8) | `signoff-hns-12`, `hns-bench13` |

## Targets and results of hns3 (release 1.2)

Figures from the whole recorded runs of the lane `signoff-hns3_lane-6` and of the top
`signoff-hns3-10`, both SIGNOFF PASS, and the own checks of both levels (`rel12-hns3-own`), on the
layouts of commit 82ef45b.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Updates a step, a lane, step length | 960, 320, 320 cycles | 960, 320, 320 (bench) | `signoff-hns3-10` bench |
| Outline, frozen at RTL freeze | 13,716,500 to 13,717,300 um2, 3:2 | 4,536.00 x 3,024.00 um (13,716,864 um2) | `check-floorplan3` |
| Lane setup and hold, alone, every mode | 0 ns | +0.255 ns slow (shift +1.037), +0.035 ns fast (shift reset removal at the lane's reset synchronizer) | `signoff-hns3_lane-6` |
| Top setup and hold on the lane views, every mode | 0 ns | +0.234 ns slow (shift +2.145), +0.075 ns fast (shift reset removal at the core reset synchronizer; other holds +0.120) | `signoff-hns3-10` slack |
| Flat setup and hold of the whole derivative (own check) | 0 ns | +0.2547 ns (inside lane 1, slow), shift +2.161 ns; +0.0502 ns (load_tready, fast); shift reset removal +0.314 ns at slow | `rel12-hns3-own` flat-timing |
| Static IR, top's share, lanes at 128.7 mW each | 1.2% | 0.851% VDD, 0.879% VSS | `signoff-hns3-10` ir |
| Static IR, lane's share | 0.4% | 0.108% VDD, 0.118% VSS | `signoff-hns3_lane-6` |
| Flat IR by share and electromigration (own check) | 1.2%, 0.4%, 1.6%; 35% of DC limits | top share to the hub's rails 1.165% VDD, 0.936% VSS; to the lane pins 0.946%; lanes 0.284% at most; all 1.165%; EM 0.723 | `rel12-flat-em` |
| DRC, LVS, antenna at both levels | clean | clean at both levels | `signoff-hns3_lane-6`, `signoff-hns3-10` |
| Equivalence of each level's final netlist with the RTL (own check) | proved | lane 1,911 s, top (lanes as boxes) under a minute | `eq-lane`, `rel12-hns3-own` |
| Hand-off views read back (own check) | LEF, taps, GDS; Liberty within 5 ps of flat timing | pass at both levels | `rel12-hns3-own` views-check |
| Power at the workload | | 424.3 mW, the lanes at 128.7 mW each | `signoff-hns3_lane-6`, `signoff-hns3-10` |
| Cells after synthesis, lane / hub | 250,000 / 60,000 | 126,556 / 26,480 | `signoff-hns3_lane-6`, `signoff-hns3-10` |
| Coverage, lane / top | 90% | 98.16% / 97.65% lines | `signoff-hns3_lane-6`, `signoff-hns3-10` |
| Mutants, lane / top | 26 of 30, 14 of 20 control | 29 of 30 (16 of 20) / 26 of 30 (18 of 20) | `signoff-hns3_lane-6`, `signoff-hns3-10` |

## Status

Closed: both products are built by `make` from synthesis to GDS and hand-off views at full size,
and judged by whole sign-off runs, each SIGNOFF PASS at release 1.2, and the
project's own checks, each of which was seen to fail on its bad input. Releases are described in `runs/release.rst` (1.0), `runs/release_1_1.rst` (1.1)
and `runs/release_1_2.rst` (1.2); the runs before them in `runs/history.rst`, `runs/top.rst`,
`runs/checks3.rst` and the other records in `runs/` (table `runs/runs.csv`).

Open:
- Electromigration of `hns` on the sign-off run's own currents (`signoff/pending`, tool item):
  2.194 on the layout of release 1.2, again on its rebuild (`s13-hns-em`), while the stand-in
  `make em-check` passes at 0.516.
- Mutant survivors without a test: `hns` 4 of 30 and 1 of 20 control mutants, the lane 1 of 30
  and 4 of 20, the top 4 of 30 and 2 of 20, each argued with no proof (`runs/mutants.rst`,
  `runs/survivors3.rst`, `runs/release_1_2.rst`); the bars pass. A stuck channel compare on the
  channel that a load writes last (channel 15) is unseen by the bench.
- The bench runs of the derivative take 46 s (lane) and 50 s (top) on this machine, over the 40 s
  at which the sign-off command notes that gate-level and mutant runs slow down.
- The flow, and the committed views of `hns` and `hns3_lane`, use the kit's 0.1.4 cell Liberty and
  the router's extraction; sign-off and flat timing read the platform's 0.1.3 Liberty and OpenRCX.
  Inside the lane the flow reads setup up to 0.26 ns worse than sign-off; the effect on the lane
  views' hold arcs was not measured (`runs/flat_gap.rst`).
- CI took 36 minutes here (`ci-18`), against its aim of 30. The equivalence proofs of `hns` and
  the lane take 30 minutes each, since the checker's time follows its budget of 40 minutes
  (`tools/README.rst`), and the bench run of the top with its mutants 33 minutes, side by side with
  them.
- A run with the release bars fails on a clean checkout unless a whole run of the same level and
  its own checks came first: the release-only faults em_current of `hns` and flat_em_power of the
  top of `hns3` read the grid currents that `make em-check` writes and the instance powers that
  `make signoff` keeps in each level's build after a whole run. The release runs are therefore made
  after a first run, as the Makefile's note on the derivative says.
- The tester's window for each reset pin in shift (0 to 2 ns after its clock's edge) is the
  project's own budget (`doc/integration.rst`).

## Use

Tools needed: the installed `signoff` command (the project's sign-off), the synthesis, place and
route, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout,
ImageMagick for the pictures, and Python 3 with NumPy.

| Command | Does |
|---|---|
| `make ci` | the test command (`.ci/run`), its steps side by side on ten of make's job slots: model and unit checks, the bench of every level with mutants and coverage, all three levels through the ECO stage with their early sign-off runs, router markers and slack against `signoff/pending`, the floorplan checks, equivalence of every level's routed netlist, and the gate-level scan, reset and BIST checks with their failing inputs |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish` | one flow stage each, saved under `build/DESIGN/`, redone when its inputs' content changes; `DESIGN=hns` (default), `hns3_lane` or `hns3` |
| `make views`, `views-check`, `copy-views` | hand-off views in `build/DESIGN/views/`, read back against the layout, and the LEF and Liberty copied to `views/` |
| `make signoff` | every level of both products, each a whole sign-off run and its own checks, equivalence of its final netlist among them; `signoff-hns`, `signoff-hns3` do one product, and `HNS3_SIGNOFF_FLAGS=--record` writes the derivative's figures to `runs/signoff.csv`, which a later `signoff run ... --release` compares with |
| `make check-floorplan`, `clock-check`, `typical-timing`, `em-check`, `scan-check`, `x-check`, `bist-fault`, `converge-check` | the own checks of `hns` |
| `make DESIGN=hns3 check-floorplan3`, `flat-timing`, `flat-clock`, `typical-timing3`, `flat-em`, `scan-check3`, `x-check3`, `bist-fault3`, each with its `-bad` or `-broken` target | the own checks of the derivative |
| `make DESIGN=hns3 readme-picture` | the picture above |

`build/` is a link to a folder outside the checkout, or a plain folder in CI. Tool versions and which
tool runs each step are in `tools/README.rst`.
