name,figure,value
bert_rx,bench_cycles_per_flit,8
bert_rx,bench_trigger_latency_cycles,13.02
bert_rx,cell_area_um2,8622.76
bert_rx,core_area_um2,37672.9
bert_rx,die_area_um2,39417.2
bert_rx,excepted_endpoints,82408
bert_rx,exceptions,9
bert_rx,hold_slack_ns,0.006911
bert_rx,max_delays_ns,13.6657
bert_rx,period_ns,0.8887
bert_rx,power_mw,139.059
bert_rx,setup_slack_ns,0.05394
bert_rx,synth_cells,50685
bert_rx,timed_endpoints,56894
bert_rx,wire_length_um,444027
