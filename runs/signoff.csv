name,figure,value
cxl_llr,bench_ack_latency_cycles,14.7
cxl_llr,bench_retry_latency_cycles,6
cxl_llr,bench_rx_flits_per_kcycle,418.2
cxl_llr,bench_tx_flits_per_kcycle,418.2
cxl_llr,cell_area_um2,8329.66
cxl_llr,core_area_um2,24989.5
cxl_llr,die_area_um2,26456.9
cxl_llr,excepted_endpoints,416
cxl_llr,exceptions,14
cxl_llr,hold_slack_ns,0.006175
cxl_llr,logic_power_mw,24.5677
cxl_llr,max_delays_ns,0.8889
cxl_llr,period_ns,0.8889
cxl_llr,power_mw,79.795
cxl_llr,setup_slack_ns,0.101259
cxl_llr,synth_cells,39462
cxl_llr,timed_endpoints,52049
cxl_llr,wire_length_um,488933
cxl_llr_1250,bench_ack_latency_cycles,15.2
cxl_llr_1250,bench_retry_latency_cycles,7
cxl_llr_1250,bench_rx_flits_per_kcycle,376.5
cxl_llr_1250,bench_tx_flits_per_kcycle,376.5
cxl_llr_1250,cell_area_um2,8329.66
cxl_llr_1250,core_area_um2,24989.5
cxl_llr_1250,die_area_um2,26456.9
cxl_llr_1250,excepted_endpoints,416
cxl_llr_1250,exceptions,14
cxl_llr_1250,hold_slack_ns,0.006175
cxl_llr_1250,logic_power_mw,25.591
cxl_llr_1250,max_delays_ns,0.8
cxl_llr_1250,period_ns,0.8
cxl_llr_1250,power_mw,85.5492
cxl_llr_1250,setup_slack_ns,0.044788
cxl_llr_1250,synth_cells,39462
cxl_llr_1250,timed_endpoints,52049
cxl_llr_1250,wire_length_um,488933
cxl_llr_eco,bench_ack_latency_cycles,14.5
cxl_llr_eco,bench_retry_latency_cycles,6
cxl_llr_eco,bench_rx_flits_per_kcycle,418.4
cxl_llr_eco,bench_tx_flits_per_kcycle,418.2
cxl_llr_eco,cell_area_um2,8254.67
cxl_llr_eco,core_area_um2,24989.5
cxl_llr_eco,die_area_um2,26456.9
cxl_llr_eco,excepted_endpoints,364
cxl_llr_eco,exceptions,14
cxl_llr_eco,hold_slack_ns,0.005313
cxl_llr_eco,logic_power_mw,24.1874
cxl_llr_eco,max_delays_ns,0.8889
cxl_llr_eco,period_ns,0.8889
cxl_llr_eco,power_mw,79.3928
cxl_llr_eco,setup_slack_ns,0.067092
cxl_llr_eco,synth_cells,38667
cxl_llr_eco,timed_endpoints,51835
cxl_llr_eco,wire_length_um,493493
cxl_llr_eco202,bench_ack_latency_cycles,14.7
cxl_llr_eco202,bench_retry_latency_cycles,6
cxl_llr_eco202,bench_rx_flits_per_kcycle,418.2
cxl_llr_eco202,bench_tx_flits_per_kcycle,418.2
cxl_llr_eco202,cell_area_um2,8328.72
cxl_llr_eco202,core_area_um2,24989.5
cxl_llr_eco202,die_area_um2,26456.9
cxl_llr_eco202,excepted_endpoints,404
cxl_llr_eco202,exceptions,14
cxl_llr_eco202,hold_slack_ns,0.004214
cxl_llr_eco202,logic_power_mw,24.7634
cxl_llr_eco202,max_delays_ns,0.8889
cxl_llr_eco202,period_ns,0.8889
cxl_llr_eco202,power_mw,80.0198
cxl_llr_eco202,setup_slack_ns,0.098832
cxl_llr_eco202,synth_cells,39212
cxl_llr_eco202,timed_endpoints,52013
cxl_llr_eco202,wire_length_um,508860
cxl_llr_eco202_1250,bench_ack_latency_cycles,15.2
cxl_llr_eco202_1250,bench_retry_latency_cycles,7
cxl_llr_eco202_1250,bench_rx_flits_per_kcycle,376.5
cxl_llr_eco202_1250,bench_tx_flits_per_kcycle,376.5
cxl_llr_eco202_1250,cell_area_um2,8328.72
cxl_llr_eco202_1250,core_area_um2,24989.5
cxl_llr_eco202_1250,die_area_um2,26456.9
cxl_llr_eco202_1250,excepted_endpoints,404
cxl_llr_eco202_1250,exceptions,14
cxl_llr_eco202_1250,hold_slack_ns,0.004214
cxl_llr_eco202_1250,logic_power_mw,25.7949
cxl_llr_eco202_1250,max_delays_ns,0.8
cxl_llr_eco202_1250,period_ns,0.8
cxl_llr_eco202_1250,power_mw,85.7822
cxl_llr_eco202_1250,setup_slack_ns,0.03648
cxl_llr_eco202_1250,synth_cells,39212
cxl_llr_eco202_1250,timed_endpoints,52013
cxl_llr_eco202_1250,wire_length_um,508860
