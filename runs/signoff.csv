name,figure,value
xbar_tile,bench_chain_read_cycles,32
xbar_tile,bench_contention_order_checks,513
xbar_tile,bench_contention_overdue_checks,420
xbar_tile,bench_contention_tie_checks,27
xbar_tile,bench_counter_cells_tile0,65559
xbar_tile,bench_cycles,228107
xbar_tile,bench_egress_rate_pct,100
xbar_tile,bench_eligibility_prompt_checks,960
xbar_tile,bench_eligibility_waiting_cells,808
xbar_tile,bench_eligibility_worst_delay_cycles,5
xbar_tile,bench_idle_first_latency_cycles,13
xbar_tile,bench_idle_first_us,154
xbar_tile,bench_idle_second_latency_cycles,13
xbar_tile,bench_idle_second_us,251
xbar_tile,bench_ingress_rate_pct,100
xbar_tile,bench_latency_max_cycles,13
xbar_tile,bench_latency_phase0_cycles,13
xbar_tile,bench_latency_phase1_cycles,13
xbar_tile,bench_latency_phase2_cycles,13
xbar_tile,bench_latency_phase3_cycles,13
xbar_tile,bench_overdue_grants_tile0,47
xbar_tile,bench_overdue_grants_tile1,775
xbar_tile,bench_overdue_grants_tile6,775
xbar_tile,bench_pause_drain_cycles,77
xbar_tile,bench_pause_order_checks,792
xbar_tile,bench_permutation_egress_rate_pct,100
xbar_tile,bench_permutation_ingress_rate_pct,100
xbar_tile,bench_rate_read_cycles,16
xbar_tile,bench_shape_switch_last_cycles,22407
xbar_tile,bench_single_stream_egress_rate_pct,100
xbar_tile,bench_single_stream_ingress_rate_pct,100
xbar_tile,bench_tile_latency_max_cycles,7
xbar_tile,bench_workload_window_end_ns,179489
xbar_tile,bench_workload_window_start_ns,157269
xbar_tile,cell_area_um2,6314.93
xbar_tile,core_area_um2,8723.36
xbar_tile,die_area_um2,9025.22
xbar_tile,excepted_endpoints,0
xbar_tile,exceptions,2
xbar_tile,hold_slack_ns,0.003468
xbar_tile,period_ns,1.111
xbar_tile,power_mw,13.3607
xbar_tile,setup_slack_ns,0.008119
xbar_tile,synth_cells,22178
xbar_tile,timed_endpoints,36924
xbar_tile,wire_length_um,363031
