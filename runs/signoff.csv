name,figure,value
ambr_slice,bench_deq_per_kcycle,268
ambr_slice,bench_enq_per_kcycle,282
ambr_slice,cell_area_um2,3551.31
ambr_slice,core_area_um2,11572.6
ambr_slice,die_area_um2,12048
ambr_slice,excepted_endpoints,0
ambr_slice,exceptions,1
ambr_slice,hold_slack_ns,0.007253
ambr_slice,period_ns,1.111
ambr_slice,power_mw,63.1031
ambr_slice,setup_slack_ns,0.071849
ambr_slice,synth_cells,21294
ambr_slice,timed_endpoints,23736
ambr_slice,wire_length_um,152161
ambr_slice_eco,bench_deq_per_kcycle,268
ambr_slice_eco,bench_enq_per_kcycle,282
ambr_slice_eco,cell_area_um2,3564.26
ambr_slice_eco,core_area_um2,11572.6
ambr_slice_eco,die_area_um2,12048
ambr_slice_eco,eco_cells_moved_resized,645
ambr_slice_eco,excepted_endpoints,0
ambr_slice_eco,exceptions,1
ambr_slice_eco,hold_slack_ns,0.006543
ambr_slice_eco,period_ns,1.111
ambr_slice_eco,power_mw,63.1428
ambr_slice_eco,setup_slack_ns,0.032534
ambr_slice_eco,synth_cells,21249
ambr_slice_eco,timed_endpoints,23633
ambr_slice_eco,wire_length_um,158336
ambr_top,bench_accept_per_kcycle,1000
ambr_top,bench_latency_cycles,9
ambr_top,bench_release_per_kcycle,1000
ambr_top,cell_area_um2,2937.3
ambr_top,core_area_um2,108796
ambr_top,die_area_um2,109525
ambr_top,excepted_endpoints,0
ambr_top,exceptions,1
ambr_top,hold_slack_ns,0.003183
ambr_top,period_ns,1.111
ambr_top,power_mw,515.87
ambr_top,setup_slack_ns,0.150997
ambr_top,synth_cells,13306
ambr_top,timed_endpoints,24370
ambr_top,wire_length_um,362499
ambr_top_eco,bench_accept_per_kcycle,1000
ambr_top_eco,bench_latency_cycles,9
ambr_top_eco,bench_release_per_kcycle,1000
ambr_top_eco,cell_area_um2,2937.36
ambr_top_eco,core_area_um2,108796
ambr_top_eco,die_area_um2,109525
ambr_top_eco,excepted_endpoints,0
ambr_top_eco,exceptions,1
ambr_top_eco,hold_slack_ns,0.003184
ambr_top_eco,period_ns,1.111
ambr_top_eco,power_mw,516.19
ambr_top_eco,setup_slack_ns,0.150997
ambr_top_eco,synth_cells,13306
ambr_top_eco,timed_endpoints,24370
ambr_top_eco,wire_length_um,362504
