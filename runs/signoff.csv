name,figure,value
trs_tracker,bench_dense_symbol_cycles,2048
trs_tracker,bench_gap_stall_cycles,0
trs_tracker,bench_gap_symbol_cycles,2128
trs_tracker,bench_match_cycles,2
trs_tracker,bench_mbist_cycles,10290
trs_tracker,bench_symbol_cycles,2048
trs_tracker,bench_update_cycles,9
trs_tracker,bench_wait_cycles,19
trs_tracker,cell_area_um2,17775.8
trs_tracker,core_area_um2,56505.1
trs_tracker,die_area_um2,57600
trs_tracker,excepted_endpoints,912
trs_tracker,exceptions,9
trs_tracker,hold_slack_ns,0.009731
trs_tracker,max_delays_ns,1
trs_tracker,period_ns,1
trs_tracker,power_mw,90.5938
trs_tracker,power_outside_macros_mw,20.2508
trs_tracker,setup_slack_ns,0.097578
trs_tracker,synth_cells,89060
trs_tracker,timed_endpoints,119418
trs_tracker,wire_length_um,748230
trs_tracker_eco,bench_dense_symbol_cycles,2048
trs_tracker_eco,bench_gap_stall_cycles,0
trs_tracker_eco,bench_gap_symbol_cycles,2128
trs_tracker_eco,bench_match_cycles,2
trs_tracker_eco,bench_symbol_cycles,2048
trs_tracker_eco,bench_update_cycles,9
trs_tracker_eco,bench_wait_cycles,19
trs_tracker_eco,cell_area_um2,16340.3
trs_tracker_eco,core_area_um2,56505.1
trs_tracker_eco,die_area_um2,57600
trs_tracker_eco,excepted_endpoints,1338
trs_tracker_eco,exceptions,9
trs_tracker_eco,hold_slack_ns,0.008575
trs_tracker_eco,max_delays_ns,1
trs_tracker_eco,period_ns,1
trs_tracker_eco,power_mw,89.9317
trs_tracker_eco,power_outside_macros_mw,19.6307
trs_tracker_eco,setup_slack_ns,0.033794
trs_tracker_eco,synth_cells,78798
trs_tracker_eco,timed_endpoints,115890
trs_tracker_eco,wire_length_um,684283
