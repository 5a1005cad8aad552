name,figure,value
lane,bench_cycles,5247
lane,bench_rx_words_per_kcycle,1000
lane,bench_stop_fail_latency_max_x100,546
lane,bench_stop_fail_latency_min_x100,475
lane,bench_tx_words,1500
lane,bench_tx_words_per_kcycle,699
lane,cell_area_um2,7631.07
lane,core_area_um2,12562.1
lane,die_area_um2,13056.1
lane,excepted_endpoints,2682
lane,exceptions,13
lane,hold_slack_ns,0.004243
lane,max_delays_ns,0.5
lane,multicycles,-1
lane,period_ns,0.7407
lane,power_mw,25.6684
lane,setup_slack_ns,0.008183
lane,synth_cells,34498
lane,timed_endpoints,48415
lane,utilization_pct,60.7466
lane,wire_length_um,321282
lane_eco1,bench_cycles,5177
lane_eco1,bench_rx_words_per_kcycle,1000
lane_eco1,bench_stop_fail_latency_max_x100,546
lane_eco1,bench_stop_fail_latency_min_x100,475
lane_eco1,bench_tx_words,1500
lane_eco1,bench_tx_words_per_kcycle,755
lane_eco1,cell_area_um2,7401.89
lane_eco1,core_area_um2,11703.7
lane_eco1,die_area_um2,12180.7
lane_eco1,excepted_endpoints,2682
lane_eco1,exceptions,13
lane_eco1,hold_slack_ns,0.007301
lane_eco1,max_delays_ns,0.5
lane_eco1,multicycles,-1
lane_eco1,period_ns,0.7407
lane_eco1,power_mw,23.4613
lane_eco1,setup_slack_ns,0.017651
lane_eco1,synth_cells,33232
lane_eco1,timed_endpoints,46495
lane_eco1,wire_length_um,296995
top,bench_cycles,1515
top,bench_errors,0
top,bench_rx_words_per_kcycle,1000
top,bench_stop_cycles,7
top,bench_traffic_end_ns,1162
top,bench_traffic_start_ns,40
top,cell_area_um2,7782.88
top,core_area_um2,261256
top,die_area_um2,264500
top,excepted_endpoints,5284
top,exceptions,14
top,hold_slack_ns,0.002564
top,max_delays_ns,1.5
top,multicycles,-1
top,period_ns,0.7407
top,power_mw,346.964
top,setup_slack_ns,0.009015
top,synth_cells,29446
top,timed_endpoints,52310
top,wire_length_um,1.02748e+06
top_eco1,bench_cycles,1515
top_eco1,bench_errors,0
top_eco1,bench_rx_words_per_kcycle,1000
top_eco1,bench_stop_cycles,6
top_eco1,bench_traffic_end_ns,1161
top_eco1,bench_traffic_start_ns,40
top_eco1,cell_area_um2,7585.9
top_eco1,core_area_um2,253513
top_eco1,die_area_um2,256680
top_eco1,excepted_endpoints,5284
top_eco1,exceptions,14
top_eco1,hold_slack_ns,0.003093
top_eco1,max_delays_ns,1.5
top_eco1,multicycles,-1
top_eco1,period_ns,0.7407
top_eco1,power_mw,328.451
top_eco1,setup_slack_ns,0.001778
top_eco1,synth_cells,27504
top_eco1,timed_endpoints,50462
top_eco1,wire_length_um,984122
