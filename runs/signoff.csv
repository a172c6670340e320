name,figure,value
ctt_slice,bench_abort_early_margin_cycles,26
ctt_slice,bench_abort_late_excess_cycles,18
ctt_slice,bench_abort_late_margin_cycles,14
ctt_slice,bench_cycles,12184
ctt_slice,bench_events_per_kcycle,2000
ctt_slice,bench_latency_max_cycles,11
ctt_slice,bench_latency_min_cycles,11
ctt_slice,bench_latency_slice0_cycles,11
ctt_slice,bench_latency_slice1_cycles,11
ctt_slice,bench_latency_slice2_cycles,11
ctt_slice,bench_latency_slice3_cycles,11
ctt_slice,bench_slice0_events_per_kcycle,1000
ctt_slice,bench_slice0_network_share_pct,50
ctt_slice,bench_slice1_events_per_kcycle,1000
ctt_slice,bench_slice1_network_share_pct,50
ctt_slice,bench_slice2_events_per_kcycle,1000
ctt_slice,bench_slice2_network_share_pct,50
ctt_slice,bench_slice3_events_per_kcycle,1000
ctt_slice,bench_slice3_network_share_pct,50
ctt_slice,cell_area_um2,2670.57
ctt_slice,core_area_um2,7708.97
ctt_slice,die_area_um2,7899.79
ctt_slice,excepted_endpoints,592
ctt_slice,exceptions,5
ctt_slice,hold_slack_ns,0.006836
ctt_slice,max_delays_ns,11.205
ctt_slice,period_ns,1.205
ctt_slice,power_mw,72.5935
ctt_slice,setup_slack_ns,0.132712
ctt_slice,synth_cells,11454
ctt_slice,timed_endpoints,19050
ctt_slice,wire_length_um,104487
ctt_slice_eco,bench_cycles,12184
ctt_slice_eco,bench_events_per_kcycle,2000
ctt_slice_eco,bench_latency_max_cycles,11
ctt_slice_eco,bench_latency_min_cycles,11
ctt_slice_eco,bench_latency_slice0_cycles,11
ctt_slice_eco,bench_latency_slice1_cycles,11
ctt_slice_eco,bench_latency_slice2_cycles,11
ctt_slice_eco,bench_latency_slice3_cycles,11
ctt_slice_eco,bench_slice0_events_per_kcycle,1000
ctt_slice_eco,bench_slice0_network_share_pct,50
ctt_slice_eco,bench_slice1_events_per_kcycle,1000
ctt_slice_eco,bench_slice1_network_share_pct,50
ctt_slice_eco,bench_slice2_events_per_kcycle,1000
ctt_slice_eco,bench_slice2_network_share_pct,50
ctt_slice_eco,bench_slice3_events_per_kcycle,1000
ctt_slice_eco,bench_slice3_network_share_pct,50
ctt_slice_eco,cell_area_um2,2667.41
ctt_slice_eco,core_area_um2,7708.97
ctt_slice_eco,die_area_um2,7899.79
ctt_slice_eco,excepted_endpoints,592
ctt_slice_eco,exceptions,5
ctt_slice_eco,hold_slack_ns,0.006824
ctt_slice_eco,max_delays_ns,11.205
ctt_slice_eco,period_ns,1.205
ctt_slice_eco,power_mw,72.3924
ctt_slice_eco,setup_slack_ns,0.122889
ctt_slice_eco,synth_cells,11461
ctt_slice_eco,timed_endpoints,19044
ctt_slice_eco,wire_length_um,109914
ctt_slice_metal,bench_cycles,12184
ctt_slice_metal,bench_events_per_kcycle,2000
ctt_slice_metal,bench_latency_max_cycles,11
ctt_slice_metal,bench_latency_min_cycles,11
ctt_slice_metal,bench_latency_slice0_cycles,11
ctt_slice_metal,bench_latency_slice1_cycles,11
ctt_slice_metal,bench_latency_slice2_cycles,11
ctt_slice_metal,bench_latency_slice3_cycles,11
ctt_slice_metal,bench_slice0_events_per_kcycle,1000
ctt_slice_metal,bench_slice0_network_share_pct,50
ctt_slice_metal,bench_slice1_events_per_kcycle,1000
ctt_slice_metal,bench_slice1_network_share_pct,50
ctt_slice_metal,bench_slice2_events_per_kcycle,1000
ctt_slice_metal,bench_slice2_network_share_pct,50
ctt_slice_metal,bench_slice3_events_per_kcycle,1000
ctt_slice_metal,bench_slice3_network_share_pct,50
ctt_slice_metal,cell_area_um2,2667.41
ctt_slice_metal,core_area_um2,7708.97
ctt_slice_metal,die_area_um2,7899.79
ctt_slice_metal,excepted_endpoints,592
ctt_slice_metal,exceptions,5
ctt_slice_metal,hold_slack_ns,0.006812
ctt_slice_metal,max_delays_ns,11.205
ctt_slice_metal,period_ns,1.205
ctt_slice_metal,power_mw,72.3928
ctt_slice_metal,setup_slack_ns,0.122893
ctt_slice_metal,synth_cells,11435
ctt_slice_metal,timed_endpoints,19044
ctt_slice_metal,wire_length_um,110138
ctt_top,bench_abort_early_margin_cycles,26
ctt_top,bench_abort_late_excess_cycles,18
ctt_top,bench_abort_late_margin_cycles,14
ctt_top,bench_cycles,12184
ctt_top,bench_events_per_kcycle,2000
ctt_top,bench_latency_max_cycles,11
ctt_top,bench_latency_min_cycles,11
ctt_top,bench_latency_slice0_cycles,11
ctt_top,bench_latency_slice1_cycles,11
ctt_top,bench_latency_slice2_cycles,11
ctt_top,bench_latency_slice3_cycles,11
ctt_top,bench_slice0_events_per_kcycle,1000
ctt_top,bench_slice0_network_share_pct,50
ctt_top,bench_slice1_events_per_kcycle,1000
ctt_top,bench_slice1_network_share_pct,50
ctt_top,bench_slice2_events_per_kcycle,1000
ctt_top,bench_slice2_network_share_pct,50
ctt_top,bench_slice3_events_per_kcycle,1000
ctt_top,bench_slice3_network_share_pct,50
ctt_top,cell_area_um2,11167.5
ctt_top,core_area_um2,64235.4
ctt_top,die_area_um2,64973.1
ctt_top,excepted_endpoints,528
ctt_top,exceptions,7
ctt_top,hold_slack_ns,0.003792
ctt_top,latency_spread_cycles,0
ctt_top,max_delays_ns,11.205
ctt_top,period_ns,1.205
ctt_top,power_mw,339.197
ctt_top,setup_slack_ns,0.103983
ctt_top,synth_cells,44141
ctt_top,timed_endpoints,76538
ctt_top,wire_length_um,641739
ctt_top_eco,bench_cycles,12184
ctt_top_eco,bench_events_per_kcycle,2000
ctt_top_eco,bench_latency_max_cycles,11
ctt_top_eco,bench_latency_min_cycles,11
ctt_top_eco,bench_latency_slice0_cycles,11
ctt_top_eco,bench_latency_slice1_cycles,11
ctt_top_eco,bench_latency_slice2_cycles,11
ctt_top_eco,bench_latency_slice3_cycles,11
ctt_top_eco,bench_slice0_events_per_kcycle,1000
ctt_top_eco,bench_slice0_network_share_pct,50
ctt_top_eco,bench_slice1_events_per_kcycle,1000
ctt_top_eco,bench_slice1_network_share_pct,50
ctt_top_eco,bench_slice2_events_per_kcycle,1000
ctt_top_eco,bench_slice2_network_share_pct,50
ctt_top_eco,bench_slice3_events_per_kcycle,1000
ctt_top_eco,bench_slice3_network_share_pct,50
ctt_top_eco,cell_area_um2,8136.38
ctt_top_eco,core_area_um2,64235.4
ctt_top_eco,die_area_um2,64973.1
ctt_top_eco,excepted_endpoints,528
ctt_top_eco,exceptions,7
ctt_top_eco,hold_slack_ns,0.004204
ctt_top_eco,latency_spread_cycles,0
ctt_top_eco,max_delays_ns,11.205
ctt_top_eco,period_ns,1.205
ctt_top_eco,power_mw,337.249
ctt_top_eco,setup_slack_ns,0.214338
ctt_top_eco,synth_cells,34830
ctt_top_eco,timed_endpoints,53926
ctt_top_eco,wire_length_um,555783
ctt_top_metal,bench_cycles,12184
ctt_top_metal,bench_events_per_kcycle,2000
ctt_top_metal,bench_latency_max_cycles,11
ctt_top_metal,bench_latency_min_cycles,11
ctt_top_metal,bench_latency_slice0_cycles,11
ctt_top_metal,bench_latency_slice1_cycles,11
ctt_top_metal,bench_latency_slice2_cycles,11
ctt_top_metal,bench_latency_slice3_cycles,11
ctt_top_metal,bench_slice0_events_per_kcycle,1000
ctt_top_metal,bench_slice0_network_share_pct,50
ctt_top_metal,bench_slice1_events_per_kcycle,1000
ctt_top_metal,bench_slice1_network_share_pct,50
ctt_top_metal,bench_slice2_events_per_kcycle,1000
ctt_top_metal,bench_slice2_network_share_pct,50
ctt_top_metal,bench_slice3_events_per_kcycle,1000
ctt_top_metal,bench_slice3_network_share_pct,50
ctt_top_metal,cell_area_um2,8136.38
ctt_top_metal,core_area_um2,64235.4
ctt_top_metal,die_area_um2,64973.1
ctt_top_metal,excepted_endpoints,528
ctt_top_metal,exceptions,7
ctt_top_metal,hold_slack_ns,0.004204
ctt_top_metal,latency_spread_cycles,0
ctt_top_metal,max_delays_ns,11.205
ctt_top_metal,period_ns,1.205
ctt_top_metal,power_mw,337.25
ctt_top_metal,setup_slack_ns,0.214338
ctt_top_metal,synth_cells,34830
ctt_top_metal,timed_endpoints,53926
ctt_top_metal,wire_length_um,555783
