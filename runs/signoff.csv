name,figure,value
tlr,bench_busy_bank_route_write_cost_cycles,0.9
tlr,bench_cycles_per_flit,7
tlr,bench_deadline_stall_cases,234
tlr,bench_deadline_stall_earliest_first_beat,12
tlr,bench_deadline_stall_early_cases,0
tlr,bench_deadline_stall_held_cases,234
tlr,bench_deadline_wrap_late_cases,0
tlr,bench_deadline_wrap_worst_slip,0
tlr,bench_early_short_egress_cycles_per_flit,7
tlr,bench_early_short_ingress_cycles_per_flit,7
tlr,bench_first_beat_latency,12
tlr,bench_flits_checked,300
tlr,bench_late_then_early_egress_cycles_per_flit,7
tlr,bench_late_then_early_ingress_cycles_per_flit,7
tlr,bench_late_then_early_short_egress_cycles_per_flit,7
tlr,bench_late_then_early_short_ingress_cycles_per_flit,7
tlr,bench_mixed_cycles_per_flit,6.1
tlr,bench_padded_first_beats,30
tlr,bench_partition_write_cost_cycles,1.05
tlr,bench_power_window_end_ns,4399.54
tlr,bench_power_window_start_ns,2864.02
tlr,bench_random_occupancy_worst_cycles_per_flit,7
tlr,bench_route_access_waits_under_traffic,12
tlr,bench_route_write_cost_cycles,0.05
tlr,bench_six_headers_egress_cycles_per_flit,6
tlr,bench_six_headers_ingress_cycles_per_flit,6
tlr,bench_table_access_max_waits,14
tlr,cell_area_um2,16185
tlr,core_area_um2,41601.3
tlr,die_area_um2,43992.9
tlr,excepted_endpoints,324
tlr,exceptions,12
tlr,hold_slack_ns,0.001808
tlr,max_delays_ns,0.914
tlr,period_ns,0.914
tlr,power_mw,72.1102
tlr,setup_slack_ns,0.012984
tlr,synth_cells,75547
tlr,timed_endpoints,90896
tlr,wire_length_um,928389
