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
