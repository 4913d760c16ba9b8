name,figure,value
minette_dup,bench_anchor_list_busy_max,0.971
minette_dup,bench_block_end_close_cycles,79
minette_dup,bench_close_after_stream_cycles,75
minette_dup,bench_cycles,6096
minette_dup,bench_frontier_close_cycles,44
minette_dup,bench_group_macro_busy_max,0.499
minette_dup,bench_group_mark_max_cycles,10
minette_dup,bench_lap_close_cycles,343
minette_dup,bench_pending_rtt_max_cycles,9
minette_dup,bench_pending_rtt_min_cycles,9
minette_dup,bench_records_per_cycle,2.466
minette_dup,bench_sweep_close_cycles,121
minette_dup,bench_walk_close_cycles,66
minette_dup,cell_area_um2,25624
minette_dup,core_area_um2,99320.4
minette_dup,die_area_um2,102992
minette_dup,excepted_endpoints,4
minette_dup,exceptions,5
minette_dup,hold_slack_ns,0.000292
minette_dup,max_delays_ns,0.3
minette_dup,pending_rtt_spread_cycles,0
minette_dup,period_ns,0.9
minette_dup,power_mw,197.523
minette_dup,setup_slack_ns,0.008457
minette_dup,synth_cells,112068
minette_dup,timed_endpoints,181418
minette_dup,wire_length_um,2.2189e+06
