name,figure,value
lcs_part,bench_block_cycles,8514
lcs_part,bench_half_end_ns,67401.9
lcs_part,bench_half_start_ns,34058.7
lcs_part,bench_idle_end_ns,22161.9
lcs_part,bench_idle_start_ns,1661.9
lcs_part,bench_load_end_ns,67401.9
lcs_part,bench_load_start_ns,34061.9
lcs_part,cell_area_um2,4177.93
lcs_part,core_area_um2,20978.1
lcs_part,die_area_um2,20978.1
lcs_part,excepted_endpoints,0
lcs_part,exceptions,2
lcs_part,hold_slack_ns,0.007305
lcs_part,period_ns,0.888888
lcs_part,power_mw,21.7058
lcs_part,setup_slack_ns,0.031048
lcs_part,synth_cells,22396
lcs_part,timed_endpoints,22758
lcs_part,wire_length_um,186309
lcs_top,bench_block_cycles,8514
lcs_top,bench_half_end_ns,67401.9
lcs_top,bench_half_start_ns,34058.7
lcs_top,bench_idle_end_ns,22161.9
lcs_top,bench_idle_start_ns,1661.9
lcs_top,bench_load_end_ns,67401.9
lcs_top,bench_load_start_ns,34061.9
lcs_top,cell_area_um2,3489.53
lcs_top,core_area_um2,121801
lcs_top,die_area_um2,121801
lcs_top,excepted_endpoints,4446
lcs_top,exceptions,40
lcs_top,hold_slack_ns,0.009028
lcs_top,max_delays_ns,2.888
lcs_top,period_ns,0.888888
lcs_top,power_mw,91.5352
lcs_top,setup_slack_ns,0.122503
lcs_top,synth_cells,13530
lcs_top,timed_endpoints,23750
lcs_top,wire_length_um,287339
