name,figure,value
frag_slice,bench_first_word_cycles,9
frag_slice,bench_in_gbps,136
frag_slice,bench_jumbo_cycles,587
frag_slice,bench_out_gbps,136
frag_slice,cell_area_um2,4235.59
frag_slice,core_area_um2,18096
frag_slice,die_area_um2,18681.1
frag_slice,excepted_endpoints,0
frag_slice,exceptions,1
frag_slice,hold_slack_ns,0.009931
frag_slice,period_ns,0.941
frag_slice,power_mw,39.7749
frag_slice,setup_slack_ns,0.018269
frag_slice,synth_cells,17931
frag_slice,timed_endpoints,35917
frag_slice,wire_length_um,252588
