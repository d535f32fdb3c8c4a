run,commit,stage,lanes,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
trial-synth-l5,472c161,synthesis,5,532913,-0.33,,,,,11475158,estimate of the layout by synthesis
trial-synth-l3,472c161,synthesis,3,324642,-0.06,,,,,7011601,estimate of the layout by synthesis
trial-synth-l2,472c161,synthesis,2,221669,-0.20,,,,,4790047,estimate of the layout by synthesis
trial-synth-l1,472c161,synthesis,1,116262,0.02,,,,,2477408,chosen lane count
int-place,f0ed4e4,placement,1,127830,-0.48,-6.07,-0.68,49 edges over by 49 tracks (estimate),,2837471,slow corner ideal clocks placement parasitics before timing repair
