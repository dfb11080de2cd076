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
bert_rx_1_1,bench_cycles_per_flit,8
bert_rx_1_1,bench_trigger_latency_cycles,13.02
bert_rx_1_1,cell_area_um2,8631.51
bert_rx_1_1,core_area_um2,37672.9
bert_rx_1_1,die_area_um2,39417.2
bert_rx_1_1,excepted_endpoints,82408
bert_rx_1_1,exceptions,9
bert_rx_1_1,hold_slack_ns,0.006911
bert_rx_1_1,max_delays_ns,13.6657
bert_rx_1_1,period_ns,0.8887
bert_rx_1_1,power_mw,139.062
bert_rx_1_1,setup_slack_ns,0.053923
bert_rx_1_1,synth_cells,50951
bert_rx_1_1,timed_endpoints,56902
bert_rx_1_1,wire_length_um,446766
bert_rx_2_0,bench_cycles_per_flit,8
bert_rx_2_0,bench_trigger_latency_cycles,13.02
bert_rx_2_0,cell_area_um2,8655.88
bert_rx_2_0,core_area_um2,30150
bert_rx_2_0,die_area_um2,31712.5
bert_rx_2_0,excepted_endpoints,82808
bert_rx_2_0,exceptions,9
bert_rx_2_0,hold_slack_ns,0.003118
bert_rx_2_0,max_delays_ns,13.6657
bert_rx_2_0,period_ns,0.8887
bert_rx_2_0,power_mw,139.307
bert_rx_2_0,setup_slack_ns,0.054204
bert_rx_2_0,synth_cells,50951
bert_rx_2_0,timed_endpoints,57052
bert_rx_2_0,wire_length_um,446173
bert_rx_2_0_1,bench_cycles_per_flit,8
bert_rx_2_0_1,bench_trigger_latency_cycles,13.02
bert_rx_2_0_1,cell_area_um2,8683.63
bert_rx_2_0_1,core_area_um2,30150
bert_rx_2_0_1,die_area_um2,31712.5
bert_rx_2_0_1,excepted_endpoints,82784
bert_rx_2_0_1,exceptions,9
bert_rx_2_0_1,hold_slack_ns,0.006164
bert_rx_2_0_1,max_delays_ns,13.6657
bert_rx_2_0_1,period_ns,0.8887
bert_rx_2_0_1,power_mw,139.348
bert_rx_2_0_1,setup_slack_ns,0.058218
bert_rx_2_0_1,synth_cells,51163
bert_rx_2_0_1,timed_endpoints,57082
bert_rx_2_0_1,wire_length_um,445192
bert_rx_2_0_2,bench_cycles_per_flit,8
bert_rx_2_0_2,bench_trigger_latency_cycles,13.02
bert_rx_2_0_2,cell_area_um2,8722.56
bert_rx_2_0_2,core_area_um2,30150
bert_rx_2_0_2,die_area_um2,31712.5
bert_rx_2_0_2,excepted_endpoints,82800
bert_rx_2_0_2,exceptions,9
bert_rx_2_0_2,hold_slack_ns,0.007797
bert_rx_2_0_2,max_delays_ns,13.6657
bert_rx_2_0_2,period_ns,0.8887
bert_rx_2_0_2,power_mw,139.616
bert_rx_2_0_2,setup_slack_ns,0.053535
bert_rx_2_0_2,synth_cells,51598
bert_rx_2_0_2,timed_endpoints,57132
bert_rx_2_0_2,wire_length_um,464861
