name,figure,value
lde_slice,bench_ack_per_kcycle,250
lde_slice,bench_adv_latency,10
lde_slice,bench_open_wait_cycles,11
lde_slice,bench_reg_wait_cycles,5
lde_slice,bench_rescan_cycles,8192
lde_slice,bench_send_pair_per_kcycle,1000
lde_slice,bench_send_per_kcycle,1000
lde_slice,bench_send_triple_per_kcycle,501
lde_slice,cell_area_um2,4817.86
lde_slice,core_area_um2,18545.8
lde_slice,die_area_um2,19147.6
lde_slice,excepted_endpoints,0
lde_slice,exceptions,2
lde_slice,hold_slack_ns,0.010667
lde_slice,period_ns,1.176
lde_slice,power_mw,25.1652
lde_slice,setup_slack_ns,0.055086
lde_slice,synth_cells,27538
lde_slice,timed_endpoints,21780
lde_slice,wire_length_um,312625
lde_slice_880,bench_ack_per_kcycle,250
lde_slice_880,bench_adv_latency,10
lde_slice_880,bench_open_wait_cycles,11
lde_slice_880,bench_reg_wait_cycles,5
lde_slice_880,bench_rescan_cycles,8192
lde_slice_880,bench_send_pair_per_kcycle,1000
lde_slice_880,bench_send_per_kcycle,1000
lde_slice_880,bench_send_triple_per_kcycle,501
lde_slice_880,cell_area_um2,4818.14
lde_slice_880,core_area_um2,18545.8
lde_slice_880,die_area_um2,19147.6
lde_slice_880,excepted_endpoints,0
lde_slice_880,exceptions,2
lde_slice_880,hold_slack_ns,0.010667
lde_slice_880,period_ns,1.136
lde_slice_880,power_mw,25.7522
lde_slice_880,setup_slack_ns,0.024501
lde_slice_880,synth_cells,27538
lde_slice_880,timed_endpoints,21780
lde_slice_880,wire_length_um,312664
lde_top,bench_ack_per_kcycle,250
lde_top,bench_adv_latency,10
lde_top,bench_open_wait_cycles,11
lde_top,bench_reg_wait_cycles,5
lde_top,bench_rescan_cycles,8192
lde_top,bench_send_pair_per_kcycle,1000
lde_top,bench_send_per_kcycle,1000
lde_top,bench_send_triple_per_kcycle,501
lde_top,cell_area_um2,5224.15
lde_top,core_area_um2,59911.9
lde_top,die_area_um2,140282
lde_top,excepted_endpoints,1844
lde_top,exceptions,24
lde_top,hold_slack_ns,0.012668
lde_top,max_delays_ns,8.676
lde_top,period_ns,1.176
lde_top,power_mw,126.134
lde_top,setup_slack_ns,0.066385
lde_top,synth_cells,20112
lde_top,timed_endpoints,26664
lde_top,wire_length_um,642514
lde_top_880,bench_ack_per_kcycle,250
lde_top_880,bench_adv_latency,10
lde_top_880,bench_open_wait_cycles,11
lde_top_880,bench_reg_wait_cycles,5
lde_top_880,bench_rescan_cycles,8192
lde_top_880,bench_send_pair_per_kcycle,1000
lde_top_880,bench_send_per_kcycle,1000
lde_top_880,bench_send_triple_per_kcycle,501
lde_top_880,cell_area_um2,5224.15
lde_top_880,core_area_um2,59911.9
lde_top_880,die_area_um2,140282
lde_top_880,excepted_endpoints,1844
lde_top_880,exceptions,24
lde_top_880,hold_slack_ns,0.012668
lde_top_880,max_delays_ns,9.812
lde_top_880,period_ns,1.136
lde_top_880,power_mw,129.191
lde_top_880,setup_slack_ns,0.046353
lde_top_880,synth_cells,20112
lde_top_880,timed_endpoints,26664
lde_top_880,wire_length_um,642514
