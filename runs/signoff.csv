name,figure,value
minette_dup,bench_anchor_list_busy_max,0.967
minette_dup,bench_block_end_close_cycles,57
minette_dup,bench_close_after_stream_cycles,38
minette_dup,bench_cycles,11055
minette_dup,bench_frontier_close_cycles,44
minette_dup,bench_frontier_step_close_cycles,23
minette_dup,bench_group_macro_busy_max,0.557
minette_dup,bench_group_mark_max_cycles,10
minette_dup,bench_lap_close_cycles,343
minette_dup,bench_pending_rtt_max_cycles,9
minette_dup,bench_pending_rtt_min_cycles,9
minette_dup,bench_records_per_cycle,2.43
minette_dup,bench_sweep_close_cycles,117
minette_dup,bench_walk_close_cycles,61
minette_dup,cell_area_um2,25761.8
minette_dup,core_area_um2,99320.4
minette_dup,die_area_um2,102992
minette_dup,excepted_endpoints,4
minette_dup,exceptions,5
minette_dup,hold_slack_ns,0.000972
minette_dup,max_delays_ns,0.3
minette_dup,pending_rtt_spread_cycles,0
minette_dup,period_ns,0.9
minette_dup,power_mw,213.083
minette_dup,setup_slack_ns,0.003311
minette_dup,synth_cells,112383
minette_dup,timed_endpoints,183683
minette_dup,wire_length_um,2.24906e+06
