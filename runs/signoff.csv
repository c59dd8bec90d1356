name,figure,value
bht_slice,bench_bist_cycles,4503
bht_slice,bench_claim_handovers,2
bht_slice,bench_column_slice0_requests_per_kcycle,1000
bht_slice,bench_column_slice1_requests_per_kcycle,1000
bht_slice,bench_cycles,3683
bht_slice,bench_grants_before_retry,0
bht_slice,bench_handoff_cycles,56
bht_slice,bench_latency_cycles,8
bht_slice,bench_north_memory_requests_per_kcycle,1000
bht_slice,bench_requests_per_kcycle,2000
bht_slice,bench_row_memory_requests_per_kcycle,1000
bht_slice,bench_same_cycle_sweep_retried,6
bht_slice,bench_slice_requests_per_kcycle,1000
bht_slice,bench_south_memory_requests_per_kcycle,1000
bht_slice,bench_workload_retries,0
bht_slice,cell_area_um2,3890.64
bht_slice,core_area_um2,10194.3
bht_slice,die_area_um2,10644.6
bht_slice,excepted_endpoints,0
bht_slice,exceptions,11
bht_slice,hold_slack_ns,0.00611
bht_slice,period_ns,1.111
bht_slice,power_mw,16.0341
bht_slice,setup_slack_ns,0.012811
bht_slice,synth_cells,23519
bht_slice,timed_endpoints,52805
bht_slice,wire_length_um,166271
bht_top,bench_bist_cycles,4503
bht_top,bench_claim_handovers,2
bht_top,bench_column_slice0_requests_per_kcycle,1000
bht_top,bench_column_slice1_requests_per_kcycle,1000
bht_top,bench_cycles,3683
bht_top,bench_grants_before_retry,0
bht_top,bench_handoff_cycles,56
bht_top,bench_latency_cycles,8
bht_top,bench_north_memory_requests_per_kcycle,1000
bht_top,bench_requests_per_kcycle,2000
bht_top,bench_row_memory_requests_per_kcycle,1000
bht_top,bench_same_cycle_sweep_retried,6
bht_top,bench_slice_requests_per_kcycle,1000
bht_top,bench_south_memory_requests_per_kcycle,1000
bht_top,bench_workload_retries,0
bht_top,cell_area_um2,9569.16
bht_top,core_area_um2,111880
bht_top,die_area_um2,113576
bht_top,excepted_endpoints,4418
bht_top,exceptions,20
bht_top,hold_slack_ns,0.001308
bht_top,max_delays_ns,24.022
bht_top,period_ns,1.111
bht_top,power_mw,149.099
bht_top,setup_slack_ns,-0.072252
bht_top,synth_cells,44328
bht_top,timed_endpoints,148105
bht_top,wire_length_um,984609
