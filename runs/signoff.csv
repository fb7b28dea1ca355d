name,figure,value
ravine_tmx,bench_link_gbps,128
ravine_tmx,bench_payload_gbps,127.93
ravine_tmx,bench_rx_latency_cycles,4
ravine_tmx,bench_tx_latency_cycles,4
ravine_tmx,cell_area_um2,12568.3
ravine_tmx,core_area_um2,37464.8
ravine_tmx,die_area_um2,39191
ravine_tmx,excepted_endpoints,1076
ravine_tmx,exceptions,22
ravine_tmx,hold_slack_ns,0.005009
ravine_tmx,max_delays_ns,0.7
ravine_tmx,period_ns,1
ravine_tmx,power_mw,78.2411
ravine_tmx,setup_slack_ns,0.033912
ravine_tmx,synth_cells,79720
ravine_tmx,timed_endpoints,63602
ravine_tmx,wire_length_um,732791
ravine_tmx_soft_trigger,bench_link_gbps,128
ravine_tmx_soft_trigger,bench_payload_gbps,127.93
ravine_tmx_soft_trigger,bench_rx_latency_cycles,4
ravine_tmx_soft_trigger,bench_tx_latency_cycles,4
ravine_tmx_soft_trigger,cell_area_um2,12517.6
ravine_tmx_soft_trigger,core_area_um2,37464.8
ravine_tmx_soft_trigger,die_area_um2,39191
ravine_tmx_soft_trigger,excepted_endpoints,1076
ravine_tmx_soft_trigger,exceptions,22
ravine_tmx_soft_trigger,hold_slack_ns,0.007284
ravine_tmx_soft_trigger,max_delays_ns,0.7
ravine_tmx_soft_trigger,period_ns,1
ravine_tmx_soft_trigger,power_mw,78.0639
ravine_tmx_soft_trigger,setup_slack_ns,0.054021
ravine_tmx_soft_trigger,synth_cells,79784
ravine_tmx_soft_trigger,timed_endpoints,63602
ravine_tmx_soft_trigger,wire_length_um,718664
