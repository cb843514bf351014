name,figure,value
ambr_slice,bench_deq_per_kcycle,268
ambr_slice,bench_enq_per_kcycle,282
ambr_slice,cell_area_um2,5483.07
ambr_slice,core_area_um2,14842.2
ambr_slice,die_area_um2,15379.7
ambr_slice,excepted_endpoints,0
ambr_slice,exceptions,1
ambr_slice,hold_slack_ns,0.008553
ambr_slice,period_ns,1.111
ambr_slice,power_mw,62.9241
ambr_slice,setup_slack_ns,0.049689
ambr_slice,synth_cells,32062
ambr_slice,timed_endpoints,39555
ambr_slice,wire_length_um,226822
ambr_slice_eco,bench_deq_per_kcycle,268
ambr_slice_eco,bench_enq_per_kcycle,282
ambr_slice_eco,cell_area_um2,5493.77
ambr_slice_eco,core_area_um2,14842.2
ambr_slice_eco,die_area_um2,15379.7
ambr_slice_eco,eco_cells_moved_resized,504
ambr_slice_eco,excepted_endpoints,0
ambr_slice_eco,exceptions,1
ambr_slice_eco,hold_slack_ns,0.008342
ambr_slice_eco,period_ns,1.111
ambr_slice_eco,power_mw,62.9223
ambr_slice_eco,setup_slack_ns,0.011756
ambr_slice_eco,synth_cells,32585
ambr_slice_eco,timed_endpoints,39452
ambr_slice_eco,wire_length_um,229575
ambr_top,bench_accept_per_kcycle,1000
ambr_top,bench_latency_cycles,9
ambr_top,bench_release_per_kcycle,1000
ambr_top,cell_area_um2,2955.26
ambr_top,core_area_um2,137004
ambr_top,die_area_um2,137822
ambr_top,excepted_endpoints,0
ambr_top,exceptions,1
ambr_top,hold_slack_ns,0.002487
ambr_top,period_ns,1.111
ambr_top,power_mw,514.616
ambr_top,setup_slack_ns,0.11598
ambr_top,synth_cells,13313
ambr_top,timed_endpoints,24370
ambr_top,wire_length_um,400968
ambr_top_eco,bench_accept_per_kcycle,1000
ambr_top_eco,bench_latency_cycles,9
ambr_top_eco,bench_release_per_kcycle,1000
ambr_top_eco,cell_area_um2,2955.26
ambr_top_eco,core_area_um2,137004
ambr_top_eco,die_area_um2,137822
ambr_top_eco,excepted_endpoints,0
ambr_top_eco,exceptions,1
ambr_top_eco,hold_slack_ns,0.002487
ambr_top_eco,period_ns,1.111
ambr_top_eco,power_mw,514.602
ambr_top_eco,setup_slack_ns,0.11598
ambr_top_eco,synth_cells,13313
ambr_top_eco,timed_endpoints,24370
ambr_top_eco,wire_length_um,400968
