name,figure,value
lane,bench_burst_cycles,4225
lane,bench_bursts_per_s,112495
lane,bench_workload_from_ns,4403
lane,bench_workload_to_ns,425149
lane,cell_area_um2,462460
lane,core_area_um2,968832
lane,die_area_um2,992861
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.109129
lane,period_ns,8.5
lane,power_mw,14.0652
lane,setup_slack_ns,0.733262
lane,synth_cells,22838
lane,timed_endpoints,27477
lane,wire_length_um,1.35608e+06
