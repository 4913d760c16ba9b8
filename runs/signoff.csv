name,figure,value
minette_dup,bench_cycles,6096
minette_dup,bench_pending_rtt_max_cycles,9
minette_dup,bench_pending_rtt_min_cycles,9
minette_dup,bench_records_per_cycle,2.471
minette_dup,cell_area_um2,25849.9
minette_dup,core_area_um2,100848
minette_dup,die_area_um2,104548
minette_dup,excepted_endpoints,4
minette_dup,exceptions,5
minette_dup,hold_slack_ns,-0.004336
minette_dup,max_delays_ns,0.3
minette_dup,pending_rtt_spread_cycles,0
minette_dup,period_ns,0.9
minette_dup,power_mw,199.661
minette_dup,setup_slack_ns,-0.001891
minette_dup,synth_cells,117444
minette_dup,timed_endpoints,182520
minette_dup,wire_length_um,2.27813e+06
