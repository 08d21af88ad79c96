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
frag_slice_2_2,bench_first_word_cycles,9
frag_slice_2_2,bench_in_gbps,136
frag_slice_2_2,bench_jumbo_cycles,587
frag_slice_2_2,bench_out_gbps,136
frag_slice_2_2,cell_area_um2,4254.28
frag_slice_2_2,core_area_um2,18096
frag_slice_2_2,die_area_um2,18681.1
frag_slice_2_2,excepted_endpoints,0
frag_slice_2_2,exceptions,1
frag_slice_2_2,hold_slack_ns,0.010277
frag_slice_2_2,period_ns,0.941
frag_slice_2_2,power_mw,40.0359
frag_slice_2_2,setup_slack_ns,0.032319
frag_slice_2_2,synth_cells,17970
frag_slice_2_2,timed_endpoints,35917
frag_slice_2_2,wire_length_um,261224
frag_top,bench_cycles,28096
frag_top,bench_mac1_gbps,447.8
frag_top,bench_mac1_long_gbps,252
frag_top,bench_mac_gbps,448.9
frag_top,bench_mac_long_gbps,252
frag_top,bench_mac_window_cycles,21000
frag_top,bench_mac_window_start,4015
frag_top,cell_area_um2,13489.3
frag_top,core_area_um2,112913
frag_top,die_area_um2,283064
frag_top,excepted_endpoints,8
frag_top,exceptions,5
frag_top,hold_slack_ns,0.009628
frag_top,max_delays_ns,0.941
frag_top,period_ns,0.941
frag_top,power_mw,471.665
frag_top,setup_slack_ns,0.009704
frag_top,synth_cells,56016
frag_top,timed_endpoints,126684
frag_top,wire_length_um,1.76459e+06
frag_top_2_2,bench_cont_gaps,0
frag_top_2_2,bench_cont_mac1_gbps,451.3
frag_top_2_2,bench_cont_mac1_long_gbps,437.8
frag_top_2_2,bench_cont_mac_gbps,451.7
frag_top_2_2,bench_cont_mac_long_gbps,437.8
frag_top_2_2,bench_cycles,32677
frag_top_2_2,bench_mac1_gbps,447.1
frag_top_2_2,bench_mac1_long_gbps,452.5
frag_top_2_2,bench_mac_gbps,448.9
frag_top_2_2,bench_mac_long_gbps,452.5
frag_top_2_2,bench_mac_window_cycles,21000
frag_top_2_2,bench_mac_window_start,8015
frag_top_2_2,cell_area_um2,15466
frag_top_2_2,core_area_um2,174240
frag_top_2_2,die_area_um2,344564
frag_top_2_2,excepted_endpoints,8
frag_top_2_2,exceptions,5
frag_top_2_2,hold_slack_ns,0.007323
frag_top_2_2,max_delays_ns,0.941
frag_top_2_2,period_ns,0.941
frag_top_2_2,power_mw,484.645
frag_top_2_2,setup_slack_ns,0.008793
frag_top_2_2,synth_cells,62390
frag_top_2_2,timed_endpoints,137695
frag_top_2_2,wire_length_um,2.12164e+06
frag_top_continuous,bench_cont_gaps,0
frag_top_continuous,bench_cont_mac1_gbps,451.3
frag_top_continuous,bench_cont_mac1_long_gbps,437.8
frag_top_continuous,bench_cont_mac_gbps,451.7
frag_top_continuous,bench_cont_mac_long_gbps,437.8
frag_top_continuous,bench_cycles,32677
frag_top_continuous,bench_mac1_gbps,447.1
frag_top_continuous,bench_mac1_long_gbps,452.5
frag_top_continuous,bench_mac_gbps,448.9
frag_top_continuous,bench_mac_long_gbps,452.5
frag_top_continuous,bench_mac_window_cycles,21000
frag_top_continuous,bench_mac_window_start,8015
frag_top_continuous,cell_area_um2,15399.8
frag_top_continuous,core_area_um2,174240
frag_top_continuous,die_area_um2,344564
frag_top_continuous,excepted_endpoints,8
frag_top_continuous,exceptions,5
frag_top_continuous,hold_slack_ns,0.007142
frag_top_continuous,max_delays_ns,0.941
frag_top_continuous,period_ns,0.941
frag_top_continuous,power_mw,482.169
frag_top_continuous,setup_slack_ns,0.019269
frag_top_continuous,synth_cells,62388
frag_top_continuous,timed_endpoints,137680
frag_top_continuous,wire_length_um,2.11103e+06
frag_top_eco1,bench_cycles,28096
frag_top_eco1,bench_mac1_gbps,447.8
frag_top_eco1,bench_mac1_long_gbps,252
frag_top_eco1,bench_mac_gbps,448.9
frag_top_eco1,bench_mac_long_gbps,252
frag_top_eco1,bench_mac_window_cycles,21000
frag_top_eco1,bench_mac_window_start,4015
frag_top_eco1,cell_area_um2,13607.6
frag_top_eco1,core_area_um2,112913
frag_top_eco1,die_area_um2,283064
frag_top_eco1,excepted_endpoints,8
frag_top_eco1,exceptions,5
frag_top_eco1,hold_slack_ns,0.005815
frag_top_eco1,max_delays_ns,0.941
frag_top_eco1,period_ns,0.941
frag_top_eco1,power_mw,471.739
frag_top_eco1,setup_slack_ns,0.009069
frag_top_eco1,synth_cells,56770
frag_top_eco1,timed_endpoints,127443
frag_top_eco1,wire_length_um,1.77915e+06
frag_top_jumbo,bench_cycles,32677
frag_top_jumbo,bench_mac1_gbps,447.1
frag_top_jumbo,bench_mac1_long_gbps,452.5
frag_top_jumbo,bench_mac_gbps,448.9
frag_top_jumbo,bench_mac_long_gbps,452.5
frag_top_jumbo,bench_mac_window_cycles,21000
frag_top_jumbo,bench_mac_window_start,8015
frag_top_jumbo,cell_area_um2,15397.3
frag_top_jumbo,core_area_um2,174240
frag_top_jumbo,die_area_um2,344564
frag_top_jumbo,excepted_endpoints,8
frag_top_jumbo,exceptions,5
frag_top_jumbo,hold_slack_ns,0.007142
frag_top_jumbo,max_delays_ns,0.941
frag_top_jumbo,period_ns,0.941
frag_top_jumbo,power_mw,482.164
frag_top_jumbo,setup_slack_ns,0.01906
frag_top_jumbo,synth_cells,62316
frag_top_jumbo,timed_endpoints,137665
frag_top_jumbo,wire_length_um,2.10793e+06
