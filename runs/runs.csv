run,commit,stage,lanes,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
trial-synth-l5,472c161,synthesis,5,532913,-0.33,,,,,11475158,estimate of the layout by synthesis
trial-synth-l3,472c161,synthesis,3,324642,-0.06,,,,,7011601,estimate of the layout by synthesis
trial-synth-l2,472c161,synthesis,2,221669,-0.20,,,,,4790047,estimate of the layout by synthesis
trial-synth-l1,472c161,synthesis,1,116262,0.02,,,,,2477408,chosen lane count
int-place,f0ed4e4,placement,1,127830,-0.48,-6.07,-0.68,49 edges over by 49 tracks (estimate),,2837471,slow corner ideal clocks placement parasitics before timing repair
cts-1,e429a25,clock tree,1,132827,0.15,0,0.21 (fast 0.04),,,2914496,setup and hold repaired at both corners; insertion 1.63 to 1.89 ns
route-1,e429a25,detailed route,1,134752,0.25,0,0.24 (fast 0.07),355 to 403 edges over adjusted capacity (raw tracks free),16495 (all on VDD/VSS),2930399,flow timing nominal RC; sign-off slack +0.029 setup slow func and mbist and +0.037 hold fast
int2,3ea17ba,detailed route + whole sign-off (stopped in drc),1,133300,,,,0 overflow on signal routing,1225 (supply vias over the SRAMs),2930399,sign-off stopped by the machine's memory in the DRC extra rules
pdnfix,9e55349,detailed route + sign-off layout and timing groups,1,133300,0.102,0,0.031,raw tracks free,0,2368600 cells,sign-off slack/clocks/electrical/ir/routing pass; power 140.3 mW; IR 0.28%
pdnfix-decks,9e55349,sign-off drc and lvs,1,133300,,,,,0,,main rules and LVS pass
emx,9e55349,placement (grid experiment),1,127972,,,,,,,"TopMetal1 straps 5 um at 20.3 um a rail; worst Metal1 EM 1.13 against 0.95 for the present grid on its placement, in the sign-off solver's pin model; grid kept"
rc1,2d2871d,detailed route + GDS,1,133300,0.1013,0,0.0707,400 tracks on 345 edges over adjusted capacity (raw tracks free),0,2368550 cells,"frozen RTL rebuilt from synthesis; databases equal to pdnfix; flow slack with nominal RC"
signoff-rc1,2d2871d,whole sign-off,1,133300,0.1023,0,0.0306,,0,4340408 die,"SIGNOFF FAIL: record missing (no runs/signoff.csv yet), mutants 25 of 30 open; 28 checks passed, DRC main rules and LVS clean, IR 0.28% at 140.3 mW"
grid-rc1,4fb958f,EM stand-in on rc1,1,133300,,,,,,,"grid solved with rail-only supply pins: EM worst 0.447 (Metal5), Metal1 0.399; IR 0.38% VDD; the sign-off run's currents give Metal1 1.10 and pin segments 1.72"
signoff-rc2,2e1f64c,whole sign-off with --record,1,133300,0.1023,0,0.0306,,0,4340408 die,"SIGNOFF PASS: 29 passed; mutants 26 of 30; runs/signoff.csv written; own checks: em passes only in its stand-in, convergence fails"
signoff-final,437cad9,make signoff from a clean clone,1,133300,0.1023,0,0.0306,,0,4340408 die,"SIGNOFF PASS: 30 passed, record 21 of 21; own checks fail: em-check-signoff (tool item) and converge-check; databases equal to rc1"
eco-rc1,9f3adeb,ECO stage on rc1 route,1,133300,0.1013,0,0.0707,,0,,"no slack below 0 and no limit broken: nothing changed"
eco-demo,9f3adeb,ECO stage on rc1 route with 0.2/0.1 ns margins,1,135709,0.1013,0,0.1161,,0,,"exercise only: 2409 hold buffers, 1279 resized, incremental detailed route with 0 violations"
hooks,e1fa146,synthesis to GDS,1,133300,0.1013,0,0.0707,,0,,"router commands moved to the hook file and the ECO stage added: final DEF equal to rc1"
goals-rc1,f5d00f9,signoff goals on rc1,1,133300,,,,,,4340408 die,"goals 4 of 4 with the locked die-area goal (4340000 to 4341000 um2)"
attempt-order,7d058a5,node solve model,1,,,,,,,,"sweep order: workload 1.238 m from the converged solution, no gain"
attempt-pair-refined,7d058a5,node solve model,1,,,,,,,,"pair solve with refined reciprocal: 1.4e-14 m but a 30-cycle loop leaves 32 slots unplaced"
attempt-pair-seed,7d058a5,node solve model,1,,,,,,,,"pair solve with short products and reciprocal seed: 2.9e-12 m in double precision, loop 25/26"
views-rc1,7e80a2d,hand-off views of rc1,1,,,,,,,,"LEF pins equal the layout, supply shapes on all 36 sign-off tap points; Liberty read back within 2.4 ps at every corner; within 0.20 ns of the block on sign-off parasitics after the via resistance fix (0.39 before)"
pair,8615e79,synthesis to GDS,1,,0.1206,0,0.0749,,0,4917400 die,"pair solve RTL; die grown by the utilization rule to 4.92 mm2"
signoff-pair,8615e79,sign-off layout checks,1,142879,0.0552,0,0.0834,,,4917400 die,"goals fail: die area 4.917e6 over the locked 4.341e6; every layout check run passes"
pair2,83d0ad5,synthesis to GDS,1,142879,0.1000,0,0.0668,776 tracks on 607 edges,0,4340408 die,"frozen outline, 71.74% at the floorplan, 76.8% after routing"
signoff-pair2,83d0ad5,sign-off layout checks,1,142879,-0.0221,-0.0221,0.0834,,0,4340408 die,"FAIL slack (slot decode net, nor2_1 into 172 fF) and slew (9 clock-gate test enables); the flow's own view saw neither"
eco-pair2,423d957,ECO stage on pair2 route,1,,-0.0162,,0.0660,,0,,"sign-off's extraction and free mode pins: 15 cells added, 21 resized; setup -0.288 to -0.016 ns in that view"
pair3,3284cba,synthesis to GDS with the ECO stage,1,144858,0.0063,0,0.0621,1229 tracks on 843 edges,0,4340408 die,"72.33% at the floorplan, 78.0% after routing; ECO added 27 cells and resized 19; flow figures in sign-off's extraction"
signoff-pair3,3284cba,sign-off layout checks,1,144858,0.2356,0,0.0759,,0,4340408 die,"every layout check passes; power 165.8 mW, IR 0.32%, DRC 0, LVS 12 of 12"
converge-pair,3284cba,convergence check,1,,,,,,,,"every judged case within 0.05 mm of the converged solution (workload 3.6e-5 m)"
views-pair3,171580a,hand-off views,1,,,,,,,,"views-check passes at every corner; against sign-off's parasitics within 0.042 ns"
signoff-rel1,452ba8c,whole sign-off with --record,1,166336,0.2356,0,0.0759,,0,4340408 die,"SIGNOFF PASS: 31 passed; runs/signoff.csv written; coverage 97.30/97.34%, mutants 26 of 30 and 19 of 20"
signoff-release,fedaac4,make signoff from a clean clone with an empty HOME,1,166336,0.2356,0,0.0759,,0,4340408 die,"SIGNOFF PASS: 32 passed, record 21 of 21; own checks all pass but em-check-signoff (tool item); layout equal to pair3"
ci-rel,fedaac4,.ci/run from a clean clone with an empty HOME,1,,,,,,,,"passed in 1288 s"
signoff-release-bars,fedaac4,signoff run --release on the release build,1,166336,0.2356,0,0.0759,,0,4340408 die,"SIGNOFF PASS at the release bars: faults 6 of 6, record 21 of 21"
signoff-hns3_lane,72dbb1e,signoff run --record on build/hns3_lane,3,126556,0.1389,0,0.1156,,0,4089500 die,"SIGNOFF PASS: 29 passed; mutants 29 of 30"
signoff-hns3,4b82d1b,signoff run --record on build/hns3,3,26551,0.1321,0,0.0790,,0,13716864 die,"SIGNOFF FAIL: 28 passed, antenna failed (1 net), ir open at 2.63%"
ci-hns3-2,53f841f,.ci/run from a clean clone with an empty HOME,3,,,,,,,,"passed in 2400 s"
ci-hns3-3,dd88b49,.ci/run from a clean clone with an empty HOME,3,,,,,,,,"passed in 2304 s"
top-ir1,4b82d1b,sign-off power and ir on the rebuilt top,3,,,,,,,,"top's cells alone: 2.22% VDD, 2.27% VSS; hub drop rising from north to south; the hub's generator straps found 5 um off the drawn straps"
signoff-hns3_lane-2,e90f26a,signoff run --record on build/hns3_lane,3,126556,0.2552,0,0.0891,,0,4089500 die,"SIGNOFF PASS: 29 passed; 716 input diodes; later superseded, its GDS rewritten by a views check"
signoff-hns3-2,17f140b,signoff run --record on build/hns3,3,26370,0.1525,0,0.0620,,,13716864 die,"SIGNOFF FAIL: drc, lvs and levels, as no lane run had judged the rewritten lane GDS; antenna passes; ir 0.89%/0.92% without the lanes' power"
hns-ir,17f140b,sign-off power and ir of the rebuilt release layout,1,,,,,,,,"em-check-signoff on its currents: same 2.720 (tool item)"
signoff-hns3_lane-3,93e2485,signoff run --record on build/hns3_lane,3,126556,0.2552,0,0.0891,,0,4089500 die,"SIGNOFF PASS: 29 passed; mutants 29 of 30"
ci-7,f476b69,.ci/run from a clean clone with an empty HOME,3,,,,,,,,"passed in 2332 s"
signoff-hns3-3,f476b69,signoff run --record on build/hns3,3,26370,0.1525,0,0.0620,,0,13716864 die,"SIGNOFF FAIL: 29 passed, ir 1.163% VDD and 1.283% VSS with the lanes at 128.7 mW each; drc, lvs, antenna pass"
signoff-hns3-4,f914677,signoff run --record on build/hns3 with the ir row pending,3,26370,0.1525,0,0.0620,,0,13716864 die,"SIGNOFF OPEN: 29 passed, ir open; coverage 97.64/97.56%, mutants 26 of 30; flat-em on its powers: hub rails 1.225%/1.197%, lanes pins 0.900%/0.932%, EM 0.590"
irx,ecc44b1,probe: hub straps 32 um in a copy; sign-off power and ir,3,,,,,,0,,"VDD 1.721% near the south strip, VSS 1.186%: straps wider than their 30 um stubs; not kept"
ci-8,ecc44b1,.ci/run from a clean clone with an empty HOME,3,,,,,,,,"passed in 2481 s"
top-g,2d2d3ff,"signoff run --only power,ir on build/hns3-g",3,26370,,,,,,13854033 die,"edge strips 15.12 um higher, Metal5 under the VDD bar, 28 um hub straps: ir 0.691% VDD and 0.901% VSS with the lanes at 128.7 mW each"
signoff-hns3-5,2d2d3ff,signoff run --record on build/hns3,3,26370,0.4064,0,0.0472,,0,13854033 die,"SIGNOFF PASS: 30 checks; ir 0.691%/0.901%; flat own checks pass (flat IR top share 1.025%/0.876%, EM 0.491)"
ci-9,0947331,.ci/run from a clean clone with an empty HOME,3,,,,,,,,"passed in 2571 s"
signoff-all-1,0947331,make signoff from a clean clone with an empty HOME,1 and 3,,,,,,,,"7728 s; SIGNOFF PASS at hns (32), hns3_lane (30), hns3 (31), final DEFs identical to the recorded runs; own checks all pass but hns em-check-signoff (tool item, 2.720)"
ci-10,437ffd6,.ci/run from a clean clone with an empty HOME,3,,,,,,,,"passed in 1913 s"
hns-em9,77edf17,sign-off power and ir of the released layout (sign-off 1.6d),1,,,,,,,,"em-check-signoff on its currents: 2.720 again (tool item); ir passes"
mut3new,da5fd00,"signoff run signoff/hns3.toml --only lock,design,bench,coverage,mutants",3,,,,,,,,"5 passed; mutants 26 of 30, control 19 of 20 (97 and 103 caught by ringpair and cavities); coverage 97.64/97.56%; bench runs 48.4 s on this machine"
mut3lnew,da5fd00,"signoff run signoff/hns3_lane.toml --only lock,design,bench,coverage,mutants",3,,,,,,,,"5 passed; mutants 29 of 30, control 16 of 20; coverage 98.16/98.64%"
probes3,0abdc74,make DESIGN=hns3 survivor-probes,3,,,,,,,,"injection FIFO holds two words only in xlane (ringpair), writes behind a held word in all 8 entries of every lane; idle under lane mutant 105 differs in no hub decision, under 94 in 6 of 7 cycles at each stop"
signoff-hns3_lane-4,da5fd00,make signoff-hns3 on a new machine (lane level),3,126556,0.2552,0,0.0891,,0,4089500 die,"SIGNOFF PASS: 30 passed; mutants 29 of 30, control 16 of 20; own checks all pass"
signoff-hns3-6,da5fd00,make signoff-hns3 on a new machine (top),3,26370,0.4064,0,0.0472,,0,13854033 die,"SIGNOFF PASS: 31 passed; mutants 26 of 30, control 19 of 20; ir 0.691%/0.901%; own checks all pass; 8,400 s for both levels"
ci-11,8972a6f,.ci/run from a clean clone with an empty HOME,3,,,,,,,,"passed in 4371 s, beside make signoff-hns3 (load above 15 on 15 cores)"
ci-12,8b2dee9,.ci/run from a clean clone with an empty HOME,3,,,,,,,,"passed in 3509 s, alone on this machine (slower than the one of ci-10, 1913 s)"
top-f1,14d6f35,"signoff run --only power,ir on build/hns3 at the frozen outline",3,,,,,,,13716864 die,"top's cells 39.32 mW; ir 0.725% VDD, 0.678% VSS without the lanes' power (no run of the rebuilt lane yet); the project's estimate with the lanes at 128.7 mW: 0.877%, 0.888%"
gap-lane,14d6f35,"signoff run signoff/hns3_lane.toml --only slack on the rebuilt lane",3,,0.2552,0,0.0891,,,,"the lane's own sign-off timing for the flat comparison (runs/flat_gap.rst)"
rel11-all,c497802,make signoff from a clean clone with an empty HOME (release 1.1),1 and 3,,,,,,,,"hns: SIGNOFF PASS 32, own checks pass but em-check-signoff (tool item, 2.720); the derivative's runs refused --record with --release; stopped after the lane"
rel11-hns3,c497802,make signoff-hns3 from a second clean clone (release 1.1),3,,,,,,,,"both levels rebuilt, views and every own check pass and every bad input fails, but flat-em, which needs the sign-off powers; sign-off runs refused as above"
signoff-hns3_lane-5,c497802,signoff run signoff/hns3_lane.toml --record on the rel11-hns3 build,3,126556,0.2552,0,0.0891,,0,4089454 die,"SIGNOFF PASS: 30 passed; ir 0.108%/0.118% against 0.4%; figures as before"
signoff-hns3-7,c497802,signoff run signoff/hns3.toml --record on the rel11-hns3 build,3,26370,0.2628,0,0.0370,,0,13716864 die,"SIGNOFF FAIL: 31 passed, faults 8 of 9 (views_vdd_shape: its command could not run in the run's copy); ir 0.877%/0.888% against 1.2%; 425.48 mW; goals 7 of 7"
rel11-flat-em,c497802,make DESIGN=hns3 flat-em flat-em-bad on the powers of signoff-hns3_lane-5 and signoff-hns3-7,3,,,,,,,,"EM 0.723 pass; IR FAIL: top share to the hub's rails 1.244% VDD against 1.2% at clock_root5456; flat-em-bad fails at 1.613 as it must"
ci-13,c497802,.ci/run from a clean clone with an empty HOME,3,,,,,,,,"passed in 3888 s, beside the release runs"
signoff-hns3-8,50dd8e4,signoff run signoff/hns3.toml --record on the rel11-hns3 build,3,26370,0.2628,0,0.0370,,0,13716864 die,"SIGNOFF PASS: 32 passed, faults 9 of 9; ir 0.877%/0.888% against 1.2%; die area goal met"
signoff-hns3_lane-rel,c497802,signoff run signoff/hns3_lane.toml --release on the rel11-hns3 build,3,126556,0.2552,0,0.0891,,0,4089454 die,"SIGNOFF PASS: 31 passed, record 20 of 20"
signoff-hns3-rel,50dd8e4,signoff run signoff/hns3.toml --release on the rel11-hns3 build,3,26370,0.2628,0,0.0370,,0,13716864 die,"SIGNOFF FAIL: 32 passed, faults 9 of 10: the release-only flat_em_power fault's command fails on the clean layout for the flat IR miss (flat-ir3); record 21 of 21"
ci-14,746235d,.ci/run from a clean clone with an empty HOME,3,,,,,,,,"passed in 6160 s, beside the top's recorded and release runs and the lane's release run"
eq-lane,751ea1e,make DESIGN=hns3_lane equivalence-final,3,,,,,,,,"EQUIVALENT in 1,911 s on eight threads, loaded machine"
lane-rtl,c31d806,"signoff run signoff/hns3_lane.toml --only rtl with the narrowed [[retimed]] lists",3,,,,,,,,"PASS in 903 s; a first try with the netlist's names of the node file failed on 388 registers"
hns-rtl,c31d806,"signoff run signoff/hns.toml --only rtl with the narrowed [[retimed]] lists",1,,,,,,,,"PASS in 1,070 s"
top-pw,1c87019,"signoff run signoff/hns3.toml --only power,ir on the first top with the clock root between the last straps",3,,,,,,,13716864 die,"ir 0.690% VDD, 0.643% VSS with the lanes' power from Liberty only; flat-em on its powers and lane-pw: top share to the hub's rails 1.170% VDD, EM 0.723"
top-route-1,4299294,make DESIGN=hns3 finish after the BIST_EN change,3,,,,,3919,,,"global routes left 3,919 tracks after eight passes and went off the tracks; detailed router 118,099 markers in its first pass, 24,325 after ten; stopped"
top-route-2,157b17b,make DESIGN=hns3 finish with the hub entry strip and on-track global routes,3,,0.3177,0,0.0506,265,0,13716864 die,"detailed router 16,487, 14,587, 178, 0 markers; route summary on the router's extraction"
signoff-hns-12,157b17b,signoff run signoff/hns.toml --record -j 6,1,145209,0.2232,0,0.0751,,0,4340408 die,"SIGNOFF PASS: 31 passed; shift removal +0.085 ns; ir 0.325%; 164.4 mW"
rel12-hns-own,b57062a,every own check of hns on the layout of signoff-hns-12,1,,,,,,,,"all pass but em-check-signoff (tool item, 2.194); em-check 0.516; equivalence-final 49 minutes"
signoff-hns3_lane-6,681ac74,signoff run signoff/hns3_lane.toml --record -j 14,3,126556,0.2552,0,0.0353,,0,4089454 die,"SIGNOFF PASS: 30 passed; hold is the new shift reset removal at the lane's reset synchronizer (fast); ir 0.108%/0.118%; 128.72 mW; mutants 29 of 30, control 16 of 20"
rel12-flat-em,567b0c2,make DESIGN=hns3 flat-em flat-em-bad on the powers of signoff-hns3_lane-6 and signoff-hns3-9,3,,,,,,,,"IR PASS: top share to the hub's rails 1.165% VDD (1.244% at release 1.1), 0.936% VSS; EM 0.723; flat-em-bad fails at 1.611"
rel12-hns3-own,82ef45b,every own check of hns3 but flat-em on the new top and the lane,3,,0.2547,0,0.0502,,,,"all pass and every bad input fails: flat timing +0.2547/+0.0502 ns, shift removal +0.314 ns at slow; equivalence-final of the top EQUIVALENT; lane views-check passes"
signoff-hns3-9,567b0c2,signoff run signoff/hns3.toml --record,3,,,,,,,13716864 die,"stopped in DRC at the end of the session (lanes checked flat, 32 GB): 27 checks passed, slack, ir 0.85%/0.88%, power, rtl, mutants among them; no report, not signed off"
ci-15,681ac74,.ci/run from a clean clone with an empty HOME,1 and 3,,,,,,,,"passed in 11,450 s beside the sign-off runs: both benches with mutants and coverage at every level, both derivative route summaries, check-floorplan3, equivalence of all three routed netlists (hns 41 min, lane 45 min, top under a minute)"
top-drc12,de49f15,"signoff run signoff/hns3.toml --only drc,lvs,levels,goals after the lane run",3,,,,,,0,13716864 die,"drc 3 of 3, lvs 10 of 10, levels pass in 1,081 s with the lanes as boxes; goals errs without the other checks (partial run)"
signoff-hns3-10,152b917,signoff run signoff/hns3.toml --record -j 14 after the lane run,3,26480,0.2336,0,0.0747,,0,13716864 die,"SIGNOFF PASS: 32 passed in 3,600 s; hold is the shift removal at the core reset synchronizer (fast); ir 0.851%/0.879%; 424.3 mW; mutants 26 of 30, control 18 of 20; coverage 97.65% lines"
rel12-hns,152b917,"make signoff-hns SIGNOFF_FLAGS=""--release -j 7"" from a clean clone with an empty HOME",1,145209,0.2232,0,0.0751,,0,4340408 die,"flow rebuilt and views byte-identical (rebuilt 4 of 4); sign-off 30 passed, record 21 of 21, but the release-only fault em_current errs: its command needs the grid currents that make em-check writes after a sign-off run; own checks pass but em-check-signoff (tool item, 2.194; em-check 0.516); equivalence EQUIVALENT in about 44 min"
hns-bench13,a924dd8,"signoff run signoff/hns.toml --only bench,mutants,coverage,gatesim -j 4 on the new underrun case",1,,,,,,,,"PASS: bench 16 of 16, gatesim 24 of 24, mutants 26 of 30 and control 19 of 20 (mutant 107 caught), coverage 97.31% lines, 97.35% branches"
lane-bench13,a924dd8,"signoff run signoff/hns3_lane.toml --only bench,mutants,coverage,gatesim -j 4 on the new underrun case",3,,,,,,,,"PASS: bench 15 of 15, gatesim 24 of 24, mutants 29 of 30 and control 16 of 20 (the survivors of signoff-hns3_lane-6), coverage 98.16% lines, 98.64% branches"
rel12-lane-rel,b82ed22,"make signoff-hns3 HNS3_SIGNOFF_FLAGS=""--release -j 7"" from a clean clone with an empty HOME, lane part",3,126556,0.2552,0,0.0353,,0,4089454 die,"SIGNOFF PASS at the release bars: 30 passed, faults 1 of 1, record 20 of 20; lane layout and views rebuilt byte-identical"
rel12-hns-rel,152b917,"signoff run signoff/hns.toml --release -j 7 on the rel12-hns clone, after its own checks",1,145209,0.2232,0,0.0751,,0,4340408 die,"SIGNOFF PASS at the release bars: 31 passed, faults 6 of 6 (em_current among them), record 21 of 21"
top-bench13,a924dd8,"signoff run signoff/hns3.toml --only bench,mutants,coverage,gatesim -j 3 on the new underrun case",3,,,,,,,,"PASS: bench 16 of 16, gatesim 24 of 24, mutants 26 of 30 and control 18 of 20 (the survivors of signoff-hns3-10), coverage 97.65% lines, 97.57% branches"
rel12-top-rel,b82ed22,"make signoff-hns3 HNS3_SIGNOFF_FLAGS=""--release -j 7"" from a clean clone with an empty HOME, top part",3,26480,0.2336,0,0.0747,,0,13716864 die,"SIGNOFF FAIL at the release bars: 31 passed, record 21 of 21, rebuilt views equal; the release-only fault flat_em_power errs, its command finding neither the level's nor the released block's instance powers in the fault's copy of the clone (flat_grid: missing input build/signoff/hns/power/instances.tsv)"
rel12-hns3-clean-own,b82ed22,"own checks of both derivative levels in the rel12-lane-rel / rel12-top-rel clean clone (make signoff-hns3)",3,,0.2547,,0.0502,,,,"own checks failed: none at both levels; lane and top equivalence EQUIVALENT; flat timing +0.2547 / +0.0502 ns; flat IR top share to the hub rails 1.165% VDD, 0.936% VSS on the clone's own powers; EM 0.723; every bad input fails"
ci-16,3ee3e2a,".ci/run on a clean clone with an empty HOME, steps side by side (make -j10), beside s13-lane",,,,,,,,,"PASS in 4,169 s: benches hns 1,362 s, lane 2,248 s, top 2,618 s (mutants last); flows through the ECO stage, early runs, flow checks (setup +0.3177 / +0.2662 / +0.1361 ns, no router markers), floorplan, scan, reset and BIST checks; equivalence hns 3,640 s, lane 3,606 s, top 5 s at a budget of 5,400 s"
s13-lane,1bec455,"signoff run signoff/hns3_lane.toml -j 8 on the rebuild of the replaced machine",3,126556,0.2552,0,0.0353,,0,4089454 die,"SIGNOFF PASS: 31 passed, record 20 of 20, rebuilt 4 of 4; 128.72 mW"
eq-budget,3ee3e2a,"eqcheck on the eco.v netlists of ci-16 at budgets of 900 and 1,800 s, eight threads",,,,,,,,,"all EQUIVALENT: hns 870 s (900), 1,378 s (1,800); lane 1,395 s (1,800); the hint ladder stops at two thirds of the budget; without hints the search had not ended after 1,700 s and was stopped"
s13-top-power,1bec455,"signoff run signoff/hns3.toml --only power -j 8, then make keep-power",3,26480,,,,,,,"424.32 mW, the lanes at 128.7 mW each; instance powers kept in build/hns3/power"
s13-top-rel,1bec455,"signoff run signoff/hns3.toml --release -j 12 after s13-lane and s13-top-power",3,26480,0.2336,0,0.0747,,0,13716864 die,"SIGNOFF PASS at the release bars: 33 passed, faults 10 of 10 (flat_em_power among them), record 21 of 21"
s13-flat-em,1bec455,"make DESIGN=hns3 flat-em flat-em-bad on the kept instance powers",3,,,,,,,,"flat IR PASS, top share to the hub rails 1.165% VDD, 0.936% VSS, lanes 0.284% at most; EM 0.723 PASS; the narrowed ring fails at 1.611 as it must"
s13-hns-em,1bec455,"signoff run signoff/hns.toml --only power,ir -j 4, then make em-check-signoff and em-check, on the rebuild of the replaced machine",1,,,,,,,,"power 4 of 4 and ir 2 of 2 PASS; em-check-signoff 2.194 FAIL (tool item, unchanged); stand-in em-check 0.516 PASS"
ci-17,3e25865,".ci/run on a clean clone with an empty HOME, steps side by side (make -j10), equivalence budget 2,400 s, bench runs -j 6",,,,,,,,,"PASS in 2,270 s: mutants done at hns 1,069 s, lane 1,677 s, top 2,094 s; equivalence hns 1,794 s, lane 1,802 s, top 5 s; flow checks PASS at every level; every scan, reset and BIST simulation and failing input as expected"
ci-18,35bdb71,".ci/run on a clean clone with an empty HOME, alone on the machine",,,,,,,,,"PASS in 2,176 s: mutants done at hns 955 s, lane 1,537 s, top 1,955 s; equivalence hns 1,800 s, lane 1,784 s, top 4 s; flow checks PASS at every level (setup +0.3177, +0.2662, +0.1361 ns); every simulation and failing input as expected"
