name,figure,value
hns,bench_lanes,1
hns,bench_steady_end_ns,65417.8
hns,bench_steady_start_ns,15420.9
hns,bench_step_cycles,320
hns,bench_updates_per_step,320
hns,cell_area_um2,2.75589e+06
hns,core_area_um2,4.2487e+06
hns,die_area_um2,4.34041e+06
hns,excepted_endpoints,416
hns,exceptions,19
hns,hold_slack_ns,0.07505
hns,max_delays_ns,7.8
hns,period_ns,7.8125
hns,power_mw,164.422
hns,setup_slack_ns,0.223171
hns,synth_cells,145209
hns,timed_endpoints,145860
hns,updates_per_lane_step,320
hns,wire_length_um,7.82067e+06
hns3,bench_lanes,3
hns3,bench_steady_end_ns,85096.3
hns3,bench_steady_start_ns,35099.3
hns3,bench_step_cycles,320
hns3,bench_updates_per_step,960
hns3,cell_area_um2,594457
hns3,core_area_um2,929677
hns3,die_area_um2,1.37169e+07
hns3,excepted_endpoints,544
hns3,exceptions,17
hns3,hold_slack_ns,0.074663
hns3,max_delays_ns,7.8
hns3,period_ns,7.8125
hns3,power_mw,424.322
hns3,setup_slack_ns,0.233588
hns3,synth_cells,26480
hns3,timed_endpoints,45225
hns3,updates_per_lane_step,320
hns3,wire_length_um,4.24559e+06
hns3_lane,bench_lanes,3
hns3_lane,bench_steady_end_ns,85096.3
hns3_lane,bench_steady_start_ns,35099.3
hns3_lane,bench_step_cycles,320
hns3_lane,bench_updates_per_step,960
hns3_lane,cell_area_um2,2.42828e+06
hns3_lane,core_area_um2,4.01591e+06
hns3_lane,die_area_um2,4.08945e+06
hns3_lane,excepted_endpoints,18794
hns3_lane,exceptions,14
hns3_lane,hold_slack_ns,0.035271
hns3_lane,max_delays_ns,7.8
hns3_lane,period_ns,7.8125
hns3_lane,power_mw,128.72
hns3_lane,setup_slack_ns,0.255239
hns3_lane,synth_cells,126556
hns3_lane,timed_endpoints,117605
hns3_lane,wire_length_um,8.52993e+06
