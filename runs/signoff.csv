name,figure,value
fse_slice,bench_aligned_window_cycles,1057.7
fse_slice,bench_backend_slots_peak,8
fse_slice,bench_first_grant_cycles_worst,4
fse_slice,bench_lockstep_window_cycles,1045.3
fse_slice,bench_loop_cycles,21
fse_slice,bench_loop_cycles_worst,21
fse_slice,bench_random_window_cycles,1232.7
fse_slice,bench_window_cycles,1034.6
fse_slice,cell_area_um2,2201.94
fse_slice,core_area_um2,27674.3
fse_slice,die_area_um2,28036.3
fse_slice,excepted_endpoints,12
fse_slice,exceptions,15
fse_slice,hold_slack_ns,0.008134
fse_slice,period_ns,0.8888
fse_slice,power_mw,47.572
fse_slice,setup_slack_ns,0.02398
fse_slice,synth_cells,11410
fse_slice,timed_endpoints,18236
fse_slice,wire_length_um,256337
fse_top,bench_aligned_window_cycles,1089.9
fse_top,bench_backend_slots_peak,8
fse_top,bench_chan_eight_fills_least,29
fse_top,bench_chan_eight_gap_worst,3757
fse_top,bench_chan_pairs_fills_least,35
fse_top,bench_chan_pairs_gap_worst,5426
fse_top,bench_chan_three_fills_least,52
fse_top,bench_chan_three_gap_worst,1285
fse_top,bench_first_grant_cycles_worst,4
fse_top,bench_lockstep_window_cycles,1044.8
fse_top,bench_loop_cycles,21
fse_top,bench_loop_cycles_worst,21
fse_top,bench_random_window_cycles,1237.7
fse_top,bench_window_cycles,1034.6
fse_top,cell_area_um2,14361.1
fse_top,core_area_um2,305858
fse_top,die_area_um2,307151
fse_top,excepted_endpoints,8080
fse_top,exceptions,46
fse_top,hold_slack_ns,-0.011673
fse_top,max_delays_ns,50.8888
fse_top,period_ns,0.8888
fse_top,power_mw,442.322
fse_top,setup_slack_ns,-0.318798
fse_top,synth_cells,75623
fse_top,timed_endpoints,116776
fse_top,wire_length_um,2.2013e+06
