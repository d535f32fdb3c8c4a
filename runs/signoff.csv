name,figure,value
hns,bench_lanes,1
hns,bench_steady_end_ns,65417.8
hns,bench_steady_start_ns,15420.9
hns,bench_step_cycles,320
hns,bench_updates_per_step,320
hns,cell_area_um2,2.76438e+06
hns,core_area_um2,4.2487e+06
hns,die_area_um2,4.34041e+06
hns,excepted_endpoints,5326
hns,exceptions,19
hns,hold_slack_ns,0.075895
hns,max_delays_ns,7.8
hns,period_ns,7.8125
hns,power_mw,165.819
hns,setup_slack_ns,0.23563
hns,synth_cells,144858
hns,timed_endpoints,145840
hns,updates_per_lane_step,320
hns,wire_length_um,7.83212e+06
