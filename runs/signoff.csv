name,figure,value
baraboo,bench_burst_cycles,4225
baraboo,bench_bursts_per_s,112495
baraboo,bench_workload_from_ns,4403
baraboo,bench_workload_to_ns,425149
baraboo,cell_area_um2,646137
baraboo,core_area_um2,7.50188e+06
baraboo,die_area_um2,7.5872e+06
baraboo,excepted_endpoints,3022
baraboo,exceptions,15
baraboo,hold_slack_ns,0.05448
baraboo,max_delays_ns,48.5
baraboo,period_ns,8.5
baraboo,power_mw,108.709
baraboo,setup_slack_ns,0.334499
baraboo,synth_cells,21599
baraboo,timed_endpoints,30406
baraboo,wire_length_um,4.5281e+06
baraboo_125,bench_burst_cycles,4225
baraboo_125,bench_bursts_per_s,119526
baraboo_125,bench_workload_from_ns,4503
baraboo_125,bench_workload_to_ns,401203
baraboo_125,cell_area_um2,631631
baraboo_125,core_area_um2,7.50188e+06
baraboo_125,die_area_um2,7.5872e+06
baraboo_125,excepted_endpoints,3036
baraboo_125,exceptions,15
baraboo_125,hold_slack_ns,0.079381
baraboo_125,max_delays_ns,48
baraboo_125,period_ns,8
baraboo_125,power_mw,114.605
baraboo_125,setup_slack_ns,0.104666
baraboo_125,synth_cells,22133
baraboo_125,timed_endpoints,30427
baraboo_125,wire_length_um,4.52162e+06
baraboo_13,bench_burst_cycles,4225
baraboo_13,bench_bursts_per_s,119526
baraboo_13,bench_workload_from_ns,6528
baraboo_13,bench_workload_to_ns,402708
baraboo_13,cell_area_um2,628345
baraboo_13,core_area_um2,7.50188e+06
baraboo_13,die_area_um2,7.5872e+06
baraboo_13,excepted_endpoints,3036
baraboo_13,exceptions,15
baraboo_13,hold_slack_ns,0.072678
baraboo_13,max_delays_ns,48
baraboo_13,period_ns,8
baraboo_13,power_mw,115.326
baraboo_13,setup_slack_ns,0.065704
baraboo_13,synth_cells,22095
baraboo_13,timed_endpoints,30427
baraboo_13,wire_length_um,4.5719e+06
baraboo_14,bench_burst_cycles,4225
baraboo_14,bench_bursts_per_s,119526
baraboo_14,bench_workload_from_ns,208028
baraboo_14,bench_workload_to_ns,604036
baraboo_14,cell_area_um2,628345
baraboo_14,core_area_um2,7.50188e+06
baraboo_14,die_area_um2,7.5872e+06
baraboo_14,excepted_endpoints,3048
baraboo_14,exceptions,15
baraboo_14,hold_slack_ns,0.072678
baraboo_14,max_delays_ns,48
baraboo_14,period_ns,8
baraboo_14,power_mw,103.059
baraboo_14,setup_slack_ns,0.065704
baraboo_14,synth_cells,22084
baraboo_14,timed_endpoints,30440
baraboo_14,wire_length_um,4.57601e+06
baraboo_15,bench_burst_cycles,4225
baraboo_15,bench_bursts_per_s,119526
baraboo_15,bench_workload_from_ns,208028
baraboo_15,bench_workload_to_ns,604036
baraboo_15,cell_area_um2,660917
baraboo_15,core_area_um2,7.50188e+06
baraboo_15,die_area_um2,7.5872e+06
baraboo_15,excepted_endpoints,3058
baraboo_15,exceptions,15
baraboo_15,hold_slack_ns,0.099445
baraboo_15,max_delays_ns,48
baraboo_15,period_ns,8
baraboo_15,power_mw,104.242
baraboo_15,setup_slack_ns,0.140973
baraboo_15,synth_cells,22005
baraboo_15,timed_endpoints,30469
baraboo_15,wire_length_um,4.72961e+06
baraboo_16,bench_burst_cycles,4225
baraboo_16,bench_bursts_per_s,119526
baraboo_16,bench_workload_from_ns,208028
baraboo_16,bench_workload_to_ns,604036
baraboo_16,cell_area_um2,632376
baraboo_16,core_area_um2,7.50188e+06
baraboo_16,die_area_um2,7.5872e+06
baraboo_16,excepted_endpoints,3058
baraboo_16,exceptions,15
baraboo_16,hold_slack_ns,0.089676
baraboo_16,max_delays_ns,48
baraboo_16,period_ns,8
baraboo_16,power_mw,103.05
baraboo_16,setup_slack_ns,0.061894
baraboo_16,synth_cells,21940
baraboo_16,timed_endpoints,30469
baraboo_16,wire_length_um,4.6508e+06
baraboo_eco1,bench_burst_cycles,4225
baraboo_eco1,bench_bursts_per_s,112495
baraboo_eco1,bench_workload_from_ns,4578
baraboo_eco1,bench_workload_to_ns,425421
baraboo_eco1,cell_area_um2,646872
baraboo_eco1,core_area_um2,7.50188e+06
baraboo_eco1,die_area_um2,7.5872e+06
baraboo_eco1,excepted_endpoints,3036
baraboo_eco1,exceptions,15
baraboo_eco1,hold_slack_ns,0.05448
baraboo_eco1,max_delays_ns,48.5
baraboo_eco1,period_ns,8.5
baraboo_eco1,power_mw,108.7
baraboo_eco1,setup_slack_ns,0.334499
baraboo_eco1,synth_cells,21622
baraboo_eco1,timed_endpoints,30427
baraboo_eco1,wire_length_um,4.54946e+06
baraboo_sky130,bench_burst_cycles,4225
baraboo_sky130,bench_bursts_per_s,76497
baraboo_sky130,bench_workload_from_ns,5553
baraboo_sky130,bench_workload_to_ns,624019
baraboo_sky130,synth_cells,86722
lane,bench_burst_cycles,4225
lane,bench_bursts_per_s,112495
lane,bench_workload_from_ns,4403
lane,bench_workload_to_ns,425149
lane,cell_area_um2,460348
lane,core_area_um2,1.00149e+06
lane,die_area_um2,1.02587e+06
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.086756
lane,period_ns,8.5
lane,power_mw,13.6373
lane,setup_slack_ns,0.691616
lane,synth_cells,22672
lane,timed_endpoints,27477
lane,wire_length_um,1.345e+06
lane_125,bench_burst_cycles,4225
lane_125,bench_bursts_per_s,119526
lane_125,bench_workload_from_ns,4503
lane_125,bench_workload_to_ns,401203
lane_125,cell_area_um2,462333
lane_125,core_area_um2,1.00422e+06
lane_125,die_area_um2,1.02863e+06
lane_125,excepted_endpoints,0
lane_125,exceptions,1
lane_125,hold_slack_ns,0.087349
lane_125,period_ns,8
lane_125,power_mw,14.7057
lane_125,setup_slack_ns,0.459484
lane_125,synth_cells,22713
lane_125,timed_endpoints,27477
lane_125,wire_length_um,1.36901e+06
lane_13,bench_burst_cycles,4225
lane_13,bench_bursts_per_s,119526
lane_13,bench_workload_from_ns,6528
lane_13,bench_workload_to_ns,402708
lane_13,cell_area_um2,468955
lane_13,core_area_um2,1.00968e+06
lane_13,die_area_um2,1.03416e+06
lane_13,excepted_endpoints,0
lane_13,exceptions,1
lane_13,hold_slack_ns,0.09652
lane_13,period_ns,8
lane_13,power_mw,14.9406
lane_13,setup_slack_ns,0.722149
lane_13,synth_cells,22713
lane_13,timed_endpoints,27477
lane_13,wire_length_um,1.37906e+06
