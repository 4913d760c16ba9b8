# Minette-DUP timing ECO

source flow/libraries.tcl
read_db $flow_dir/detail.odb
set ::clock_tree_built 1
read_wire_values
set_routing_layers -signal M2-M7
set report_dir $flow_dir/reports
file mkdir $report_dir
set extraction_rules $platform/rcx_patterns.rules

# time the routed wires
# The constraints are read after the extracted wires, since their port
# budgets count from a reference register picked by its clock arrival.
time_extracted $flow_dir/eco_before.spef
read_sdc constraints/func.sdc
report_worst_slack -max -digits 1 > $report_dir/eco_wns_before.txt
report_tns -max -digits 1 > $report_dir/eco_tns_before.txt
report_worst_slack -min -digits 1 > $report_dir/eco_hold_before.txt
puts "eco: before, [read [open $report_dir/eco_wns_before.txt]] [read [open $report_dir/eco_hold_before.txt]]"

# repair on the routed wires
# The router's own repair sizes and buffers on extracted wires, routes the
# nets that it changed, extracts again and keeps only the rounds that gain.
# Its detailed routes write their markers to eco_drc.rpt.
# The scan enable's nets are repaired for slew too, with its case analysis
# lifted. Sign-off judges their slew as if scan_en switched: on one layout
# it read 305 ps at a clock gate's SE pin, where timing under the case
# analysis took the net as constant and read 150 ps, the wire's share alone.
set eco_drc $report_dir/eco_drc.rpt
file delete -force $eco_drc $report_dir/eco_drc_shift.rpt
unset_case_analysis [get_ports scan_en]
if {![run_hook eco_repair]} {
  error "eco: the tool set gives no repair of a routed design"
}

# repair hold in scan shift
# The functional mode holds scan_en at 0, so only the shift mode times it
# into the scan cells' SE pins, and its hold there went unrepaired (sign-off
# read -4.8 ps at the fast corner). The shift constraints replace the
# functional ones for this pass, and the functional ones are read again
# after it.
read_sdc constraints/shift.sdc
report_worst_slack -min -digits 1 > $report_dir/eco_shift_hold_before.txt
puts "eco: shift mode, [read [open $report_dir/eco_shift_hold_before.txt]]"
set eco_drc $report_dir/eco_drc_shift.rpt
run_hook eco_repair
report_worst_slack -min -digits 1 > $report_dir/eco_shift_hold_repair.txt
puts "eco: shift mode after repair, [read [open $report_dir/eco_shift_hold_repair.txt]]"
read_sdc constraints/func.sdc

# count the router's markers
# The last pass that routed wrote the markers that stand.
set violations 0
foreach drc_file [list $report_dir/eco_drc_shift.rpt $report_dir/eco_drc.rpt] {
  if {[file exists $drc_file]} {
    set violations [regexp -all {violation type} [read [open $drc_file]]]
    break
  }
}
set report [open $report_dir/eco_violations.txt w]
puts $report "violations $violations"
close $report

# fill the rows
filler_placement $filler_cells
global_connect
check_placement
lassign [count_open_nets $report_dir/eco_checks.txt] unrouted open_supply
puts "eco: $violations router violations, $unrouted unrouted nets, $open_supply open supply pins"

# save the patched design
write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/eco.v

# report timing on extracted wires
# Slew and load are reported with the scan enable free, as sign-off judges
# them.
time_extracted $flow_dir/eco.spef
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1 > $report_dir/eco_wns.txt
report_tns -max -digits 1 > $report_dir/eco_tns.txt
report_worst_slack -min -digits 1 > $report_dir/eco_hold.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -digits 1 > $report_dir/eco_setup_$corner.txt
  report_checks -path_delay min -corner $corner -format end -digits 1 > $report_dir/eco_hold_$corner.txt
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $report_dir/eco_setup_paths.txt
puts "eco: after, [read [open $report_dir/eco_wns.txt]] [read [open $report_dir/eco_hold.txt]]"

# report scan shift on the patched design
# The flow gate judges these as it judges the functional figures.
unset_case_analysis [get_ports scan_en]
read_sdc constraints/shift.sdc
report_worst_slack -max -digits 1 > $report_dir/eco_shift_wns.txt
report_worst_slack -min -digits 1 > $report_dir/eco_shift_hold.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -digits 1 > $report_dir/eco_shift_setup_$corner.txt
  report_checks -path_delay min -corner $corner -format end -digits 1 > $report_dir/eco_shift_hold_$corner.txt
}
puts "eco: shift mode after, [read [open $report_dir/eco_shift_wns.txt]] [read [open $report_dir/eco_shift_hold.txt]]"

# merge the layout
merge_gds $flow_dir/eco.def $flow_dir/eco.gds
puts "eco: wrote $flow_dir/eco.gds"
