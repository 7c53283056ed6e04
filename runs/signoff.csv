name,figure,value
lcs_part,bench_block_cycles,8514
lcs_part,bench_half_end_ns,67401.9
lcs_part,bench_half_start_ns,34058.7
lcs_part,bench_idle_end_ns,22161.9
lcs_part,bench_idle_start_ns,1661.9
lcs_part,bench_load_end_ns,67401.9
lcs_part,bench_load_start_ns,34061.9
lcs_part,cell_area_um2,4028.45
lcs_part,core_area_um2,20407.3
lcs_part,die_area_um2,20407.3
lcs_part,excepted_endpoints,0
lcs_part,exceptions,1
lcs_part,hold_slack_ns,0.007298
lcs_part,period_ns,0.888888
lcs_part,power_mw,21.8512
lcs_part,setup_slack_ns,0.041973
lcs_part,synth_cells,22396
lcs_part,timed_endpoints,28429
lcs_part,wire_length_um,189862
lcs_top,bench_block_cycles,8514
lcs_top,bench_half_end_ns,67401.9
lcs_top,bench_half_start_ns,34058.7
lcs_top,bench_idle_end_ns,22161.9
lcs_top,bench_idle_start_ns,1661.9
lcs_top,bench_load_end_ns,67401.9
lcs_top,bench_load_start_ns,34061.9
lcs_top,cell_area_um2,3413.79
lcs_top,core_area_um2,118623
lcs_top,die_area_um2,118623
lcs_top,excepted_endpoints,4450
lcs_top,exceptions,39
lcs_top,hold_slack_ns,0.0091
lcs_top,max_delays_ns,2.888
lcs_top,period_ns,0.888888
lcs_top,power_mw,91.7715
lcs_top,setup_slack_ns,0.134723
lcs_top,synth_cells,13626
lcs_top,timed_endpoints,29663
lcs_top,wire_length_um,288020
lcs_top_eco,bench_block_cycles,8514
lcs_top_eco,bench_half_end_ns,67401.9
lcs_top_eco,bench_half_start_ns,34058.7
lcs_top_eco,bench_idle_end_ns,22161.9
lcs_top_eco,bench_idle_start_ns,1661.9
lcs_top_eco,bench_load_end_ns,67401.9
lcs_top_eco,bench_load_start_ns,34061.9
lcs_top_eco,cell_area_um2,3451.49
lcs_top_eco,core_area_um2,118623
lcs_top_eco,die_area_um2,118623
lcs_top_eco,excepted_endpoints,4446
lcs_top_eco,exceptions,40
lcs_top_eco,hold_slack_ns,0.013655
lcs_top_eco,max_delays_ns,2.888
lcs_top_eco,period_ns,0.888888
lcs_top_eco,power_mw,91.397
lcs_top_eco,setup_slack_ns,0.155168
lcs_top_eco,synth_cells,13630
lcs_top_eco,timed_endpoints,23926
lcs_top_eco,wire_length_um,287687
