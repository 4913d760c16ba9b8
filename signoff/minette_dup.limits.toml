# Minette-DUP sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# planned size is about 80,000 cells; this ceiling is twice that
cells = 160000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x32 = 1.0

# functional clock, 1.11 GHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

# scan shift clock, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# record interface, the sort engine abuts the block
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# mark and spill interfaces, the DMA port sits farther away
[[timing.port]]
name = "mark_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "spill_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# drivers and loads on every port, clock included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# sustained throughput of the workload run, records per cycle, at the
# accepted bank count of 8 pending and 4 group banks
[[goal]]
figure = "bench_records_per_cycle"
min = 2.4

# pending-mate round trip, at most 9 cycles and equal for every bank
[[goal]]
figure = "bench_max_pending_rtt_max_cycles"
max = 9

[[goal]]
figure = "pending_rtt_spread_cycles"
value = "bench_max_pending_rtt_max_cycles - bench_min_pending_rtt_min_cycles"
max = 0

# outline frozen with the RTL at commit 14aa975: die 709.02 x 145.26 um
[[goal]]
figure = "die_area_um2"
min = 102991
max = 102993
