name,figure,value
lokrum_dlc,bench_rx_payload_samples_per_kcycle,2666
lokrum_dlc,bench_trigger_latency_max_cycles,3
lokrum_dlc,bench_tx_lane_words_per_kcycle,1000
lokrum_dlc,bench_tx_payload_samples_per_kcycle,1333
lokrum_dlc,cell_area_um2,653862
lokrum_dlc,core_area_um2,4.30602e+06
lokrum_dlc,die_area_um2,4.36282e+06
lokrum_dlc,excepted_endpoints,3772
lokrum_dlc,exceptions,18
lokrum_dlc,hold_slack_ns,0.043147
lokrum_dlc,max_delays_ns,65.3845
lokrum_dlc,period_ns,13.333
lokrum_dlc,power_mw,83.009
lokrum_dlc,setup_slack_ns,0.118394
lokrum_dlc,synth_cells,42238
lokrum_dlc,timed_endpoints,101388
lokrum_dlc,wire_length_um,3.96849e+06
