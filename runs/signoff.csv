name,figure,value
lde_slice,bench_ack_per_kcycle,250
lde_slice,bench_adv_latency,10
lde_slice,bench_open_wait_cycles,11
lde_slice,bench_reg_wait_cycles,5
lde_slice,bench_rescan_cycles,8192
lde_slice,bench_send_pair_per_kcycle,1000
lde_slice,bench_send_per_kcycle,1000
lde_slice,bench_send_triple_per_kcycle,501
lde_slice,cell_area_um2,6069.07
lde_slice,core_area_um2,22379
lde_slice,die_area_um2,23040.1
lde_slice,excepted_endpoints,0
lde_slice,exceptions,2
lde_slice,hold_slack_ns,0.010807
lde_slice,period_ns,1.176
lde_slice,power_mw,27.945
lde_slice,setup_slack_ns,0.063044
lde_slice,synth_cells,35598
lde_slice,timed_endpoints,25652
lde_slice,wire_length_um,426946
lde_slice_880,bench_ack_per_kcycle,250
lde_slice_880,bench_adv_latency,10
lde_slice_880,bench_open_wait_cycles,11
lde_slice_880,bench_reg_wait_cycles,5
lde_slice_880,bench_rescan_cycles,8192
lde_slice_880,bench_send_pair_per_kcycle,1000
lde_slice_880,bench_send_per_kcycle,1000
lde_slice_880,bench_send_triple_per_kcycle,501
lde_slice_880,cell_area_um2,6069.19
lde_slice_880,core_area_um2,22379
lde_slice_880,die_area_um2,23040.1
lde_slice_880,excepted_endpoints,0
lde_slice_880,exceptions,2
lde_slice_880,hold_slack_ns,0.010807
lde_slice_880,period_ns,1.136
lde_slice_880,power_mw,28.6287
lde_slice_880,setup_slack_ns,0.033132
lde_slice_880,synth_cells,35598
lde_slice_880,timed_endpoints,25652
lde_slice_880,wire_length_um,426948
lde_top,bench_ack_per_kcycle,250
lde_top,bench_adv_latency,10
lde_top,bench_open_wait_cycles,11
lde_top,bench_reg_wait_cycles,5
lde_top,bench_rescan_cycles,8192
lde_top,bench_send_pair_per_kcycle,1000
lde_top,bench_send_per_kcycle,1000
lde_top,bench_send_triple_per_kcycle,501
lde_top,cell_area_um2,5206.9
lde_top,core_area_um2,65803.6
lde_top,die_area_um2,162102
lde_top,excepted_endpoints,1846
lde_top,exceptions,24
lde_top,hold_slack_ns,0.012592
lde_top,max_delays_ns,8.676
lde_top,period_ns,1.176
lde_top,power_mw,137.153
lde_top,setup_slack_ns,0.046113
lde_top,synth_cells,20037
lde_top,timed_endpoints,26668
lde_top,wire_length_um,673276
lde_top_880,bench_ack_per_kcycle,250
lde_top_880,bench_adv_latency,10
lde_top_880,bench_open_wait_cycles,11
lde_top_880,bench_reg_wait_cycles,5
lde_top_880,bench_rescan_cycles,8192
lde_top_880,bench_send_pair_per_kcycle,1000
lde_top_880,bench_send_per_kcycle,1000
lde_top_880,bench_send_triple_per_kcycle,501
lde_top_880,cell_area_um2,5208.03
lde_top_880,core_area_um2,65803.6
lde_top_880,die_area_um2,162102
lde_top_880,excepted_endpoints,1846
lde_top_880,exceptions,24
lde_top_880,hold_slack_ns,0.012592
lde_top_880,max_delays_ns,9.812
lde_top_880,period_ns,1.136
lde_top_880,power_mw,140.595
lde_top_880,setup_slack_ns,0.023847
lde_top_880,synth_cells,20037
lde_top_880,timed_endpoints,26668
lde_top_880,wire_length_um,673310
