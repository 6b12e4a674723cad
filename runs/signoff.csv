name,figure,value
lde_slice,bench_ack_per_kcycle,250
lde_slice,bench_adv_latency,10
lde_slice,bench_open_wait_cycles,8
lde_slice,bench_reg_wait_cycles,5
lde_slice,bench_rescan_cycles,24576
lde_slice,bench_send_pair_per_kcycle,1000
lde_slice,bench_send_per_kcycle,1000
lde_slice,bench_send_triple_per_kcycle,501
lde_slice,cell_area_um2,4776.55
lde_slice,core_area_um2,18545.8
lde_slice,die_area_um2,19147.6
lde_slice,excepted_endpoints,0
lde_slice,exceptions,2
lde_slice,hold_slack_ns,0.010849
lde_slice,period_ns,1.176
lde_slice,power_mw,25.036
lde_slice,setup_slack_ns,0.063357
lde_slice,synth_cells,27285
lde_slice,timed_endpoints,21764
lde_slice,wire_length_um,313862
lde_slice_880,bench_ack_per_kcycle,250
lde_slice_880,bench_adv_latency,10
lde_slice_880,bench_open_wait_cycles,8
lde_slice_880,bench_reg_wait_cycles,5
lde_slice_880,bench_rescan_cycles,24576
lde_slice_880,bench_send_pair_per_kcycle,1000
lde_slice_880,bench_send_per_kcycle,1000
lde_slice_880,bench_send_triple_per_kcycle,501
lde_slice_880,cell_area_um2,4776.79
lde_slice_880,core_area_um2,18545.8
lde_slice_880,die_area_um2,19147.6
lde_slice_880,excepted_endpoints,0
lde_slice_880,exceptions,2
lde_slice_880,hold_slack_ns,0.010197
lde_slice_880,period_ns,1.136
lde_slice_880,power_mw,25.6178
lde_slice_880,setup_slack_ns,0.023358
lde_slice_880,synth_cells,27285
lde_slice_880,timed_endpoints,21764
lde_slice_880,wire_length_um,313866
lde_top,bench_ack_per_kcycle,250
lde_top,bench_adv_latency,10
lde_top,bench_open_wait_cycles,8
lde_top,bench_reg_wait_cycles,5
lde_top,bench_rescan_cycles,24576
lde_top,bench_send_pair_per_kcycle,1000
lde_top,bench_send_per_kcycle,1000
lde_top,bench_send_triple_per_kcycle,501
lde_top,cell_area_um2,5346.12
lde_top,core_area_um2,59911.9
lde_top,die_area_um2,140282
lde_top,excepted_endpoints,1842
lde_top,exceptions,24
lde_top,hold_slack_ns,0.011787
lde_top,max_delays_ns,8.676
lde_top,period_ns,1.176
lde_top,power_mw,125.816
lde_top,setup_slack_ns,0.026138
lde_top,synth_cells,20098
lde_top,timed_endpoints,26660
lde_top,wire_length_um,679976
lde_top_880,bench_ack_per_kcycle,250
lde_top_880,bench_adv_latency,10
lde_top_880,bench_open_wait_cycles,8
lde_top_880,bench_reg_wait_cycles,5
lde_top_880,bench_rescan_cycles,24576
lde_top_880,bench_send_pair_per_kcycle,1000
lde_top_880,bench_send_per_kcycle,1000
lde_top_880,bench_send_triple_per_kcycle,501
lde_top_880,cell_area_um2,5346.56
lde_top_880,core_area_um2,59911.9
lde_top_880,die_area_um2,140282
lde_top_880,excepted_endpoints,1842
lde_top_880,exceptions,24
lde_top_880,hold_slack_ns,0.011787
lde_top_880,max_delays_ns,9.812
lde_top_880,period_ns,1.136
lde_top_880,power_mw,128.859
lde_top_880,setup_slack_ns,0.020771
lde_top_880,synth_cells,20098
lde_top_880,timed_endpoints,26660
lde_top_880,wire_length_um,679863
