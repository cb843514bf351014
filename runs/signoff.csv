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
