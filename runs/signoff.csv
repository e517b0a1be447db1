name,figure,value
path_stepper,bench_lane_path_cycles,576
path_stepper,bench_lanes,3
path_stepper,bench_path_cycles,192
path_stepper,bench_virus_end_ns,74988
path_stepper,bench_virus_start_ns,73710
path_stepper,cell_area_um2,14043.4
path_stepper,core_area_um2,46282.8
path_stepper,die_area_um2,49000
path_stepper,excepted_endpoints,460
path_stepper,exceptions,26
path_stepper,hold_slack_ns,0.006315
path_stepper,max_delays_ns,11.4073
path_stepper,period_ns,0.7407
path_stepper,power_mw,146.73
path_stepper,setup_slack_ns,0.017202
path_stepper,synth_cells,74486
path_stepper,timed_endpoints,78774
path_stepper,wire_length_um,980038
path_stepper_lanes4,bench_lane_path_cycles,576
path_stepper_lanes4,bench_lanes,4
path_stepper_lanes4,bench_path_cycles,144
path_stepper_lanes4,bench_virus_end_ns,74989
path_stepper_lanes4,bench_virus_start_ns,73711
path_stepper_lanes4,cell_area_um2,18240.6
path_stepper_lanes4,core_area_um2,57251.8
path_stepper_lanes4,die_area_um2,60000
path_stepper_lanes4,excepted_endpoints,460
path_stepper_lanes4,exceptions,26
path_stepper_lanes4,hold_slack_ns,0.005275
path_stepper_lanes4,max_delays_ns,11.4073
path_stepper_lanes4,period_ns,0.7407
path_stepper_lanes4,power_mw,187.317
path_stepper_lanes4,setup_slack_ns,0.007992
path_stepper_lanes4,synth_cells,97259
path_stepper_lanes4,timed_endpoints,99976
path_stepper_lanes4,wire_length_um,1.28053e+06
