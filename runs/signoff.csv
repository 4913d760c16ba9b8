name,figure,value
minette_dup,bench_anchor_list_busy_max,0.975
minette_dup,bench_close_after_stream_cycles,75
minette_dup,bench_cycles,6095
minette_dup,bench_group_macro_busy_max,0.499
minette_dup,bench_group_mark_max_cycles,10
minette_dup,bench_pending_rtt_max_cycles,9
minette_dup,bench_pending_rtt_min_cycles,9
minette_dup,bench_records_per_cycle,2.472
minette_dup,bench_sweep_close_cycles,118
minette_dup,bench_walk_close_cycles,63
minette_dup,cell_area_um2,24969.8
minette_dup,core_area_um2,99320.4
minette_dup,die_area_um2,102992
minette_dup,excepted_endpoints,4
minette_dup,exceptions,5
minette_dup,hold_slack_ns,0.004619
minette_dup,max_delays_ns,0.3
minette_dup,pending_rtt_spread_cycles,0
minette_dup,period_ns,0.9
minette_dup,power_mw,196.84
minette_dup,setup_slack_ns,0.018814
minette_dup,synth_cells,108572
minette_dup,timed_endpoints,180551
minette_dup,wire_length_um,2.23419e+06
