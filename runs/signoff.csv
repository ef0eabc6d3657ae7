name,figure,value
stq_slice,bench_cycles,5473
stq_slice,bench_descriptors_per_cycle,4
stq_slice,bench_doorbells_per_cycle,4
stq_slice,bench_latency_cycles,11
stq_slice,bench_window_end_ns,3568.12
stq_slice,bench_window_start_ns,1289.63
stq_slice,cell_area_um2,3309.59
stq_slice,core_area_um2,12624.2
stq_slice,die_area_um2,13483.6
stq_slice,excepted_endpoints,128
stq_slice,exceptions,6
stq_slice,hold_slack_ns,0.007519
stq_slice,max_delays_ns,1.111
stq_slice,period_ns,1.111
stq_slice,power_mw,17.949
stq_slice,setup_slack_ns,0.0061
stq_slice,synth_cells,15578
stq_slice,timed_endpoints,18996
stq_slice,wire_length_um,147223
stq_top,bench_cycles,5473
stq_top,bench_descriptors_per_cycle,4
stq_top,bench_doorbells_per_cycle,4
stq_top,bench_latency_cycles,11
stq_top,bench_window_end_ns,3568.12
stq_top,bench_window_start_ns,1289.63
stq_top,cell_area_um2,3662.19
stq_top,core_area_um2,73589.6
stq_top,die_area_um2,75656.2
stq_top,excepted_endpoints,388
stq_top,exceptions,8
stq_top,hold_slack_ns,0.005651
stq_top,max_delays_ns,1.111
stq_top,period_ns,1.111
stq_top,power_mw,98.4822
stq_top,setup_slack_ns,0.012332
stq_top,synth_cells,15092
stq_top,timed_endpoints,21018
stq_top,wire_length_um,320641
