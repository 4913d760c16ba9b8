# Minette-DUP functional mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# clock
create_clock -name clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Hold scan shift off. The scan enable also drives the clock gates' test
# enable, so this mode times every gate on its functional enable.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% each way, because their Liberty is a typical view
# only and stands in for both corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Raise the SRAMs' setup and hold times by 10% as well. A timing check takes
# the derate of its own side, the late one for setup and the early one for
# hold, so both are set above 1 here. The delay derates above do not reach
# the checks.
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# record interface
set record_inputs [get_ports {rec_valid rec_lanes[*] rec_data[*]}]
set_input_delay {*}$outside -max 360 $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs
set_output_delay {*}$outside -max 360 [get_ports rec_ready]
set_output_delay {*}$outside -min 0 [get_ports rec_ready]

# mark interface
set_input_delay {*}$outside -max 450 [get_ports mark_ready]
set_input_delay {*}$outside -min 0 [get_ports mark_ready]
set mark_outputs [get_ports {mark_valid mark_lanes[*] mark_status mark_data[*]}]
set_output_delay {*}$outside -max 450 $mark_outputs
set_output_delay {*}$outside -min 0 $mark_outputs

# spill interface
set_input_delay {*}$outside -max 450 [get_ports spill_ready]
set_input_delay {*}$outside -min 0 [get_ports spill_ready]
set spill_outputs [get_ports {spill_valid spill_data[*]}]
set_output_delay {*}$outside -max 450 $spill_outputs
set_output_delay {*}$outside -min 0 $spill_outputs

# scan chains
# The scan cells' SI arcs are timed whatever scan_en holds, so the chain
# ends get 450 ps outside the block here, as the slower interfaces do. Their
# real budget is that of the shift mode.
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous to clk and enters only the first flip-flop of the
# reset synchronizer. Bound its path to 300 ps so that the synchronizer
# stays beside the pin, and drop the hold check, which has no meaning for an
# asynchronous input. Chip integration must allow for the 300 ps.
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
