name,figure,value
cxl_llr,bench_ack_latency_cycles,14.5
cxl_llr,bench_retry_latency_cycles,6
cxl_llr,bench_rx_flits_per_kcycle,418.4
cxl_llr,bench_tx_flits_per_kcycle,418.2
cxl_llr,cell_area_um2,8254.67
cxl_llr,core_area_um2,24989.5
cxl_llr,die_area_um2,26456.9
cxl_llr,excepted_endpoints,362
cxl_llr,exceptions,14
cxl_llr,hold_slack_ns,0.005057
cxl_llr,logic_power_mw,24.225
cxl_llr,max_delays_ns,0.8889
cxl_llr,period_ns,0.8889
cxl_llr,power_mw,79.4321
cxl_llr,setup_slack_ns,0.068509
cxl_llr,synth_cells,38793
cxl_llr,timed_endpoints,51833
cxl_llr,wire_length_um,493375
