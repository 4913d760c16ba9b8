# Minette-DUP detailed route

source flow/libraries.tcl
read_db $flow_dir/route.odb
set ::clock_tree_built 1
read_wire_values
set report_dir $flow_dir/reports
file mkdir $report_dir

# hold detailed routing to a closed global route
# Detailed routing runs on a global route without overflow and with setup no
# worse than 60 ps, since any later change to the netlist would throw it
# away. The global route's wire estimate reads setup worse than the routed
# wires do (-54.6 against -4.3 ps on the layout of runs/29), so the limit
# stands above 5% of the period. A miss that signoff/pending lists
# (global_route_overflow for overflow, minette_dup:slack for setup) lets the
# route through, so that the flow still reaches the GDS and sign-off while
# the miss stays open.
set listed {}
foreach line [split [read [open signoff/pending]] \n] {
  if {[regexp {^(\S+)} $line -> key] && ![string match "#*" $key]} {
    lappend listed $key
  }
}
set overflow [lindex [read [open $report_dir/route_overflow.txt]] 1]
estimate_parasitics -global_routing
read_sdc constraints/func.sdc
set setup_slack [worst_slack -max]
if {$overflow != 0} {
  if {"global_route_overflow" ni $listed} {
    error "detail: the global route has $overflow gcells over capacity"
  }
  puts "detail: routed although the global route has $overflow gcells over capacity (listed)"
}
if {$setup_slack < -60.0} {
  if {"minette_dup:slack" ni $listed} {
    error [format "detail: setup slack %.1f ps at global route is worse than -60 ps" $setup_slack]
  }
  puts [format "detail: routed although setup slack is %.1f ps at global route (listed)" $setup_slack]
}
puts [format "detail: global route overflow %s, setup slack %.1f ps" $overflow $setup_slack]

# route in detail
set_routing_layers -signal M2-M7
detailed_route -output_drc $report_dir/detail_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations 0
if {[file exists $report_dir/detail_drc.rpt]} {
  set violations [regexp -all {violation type} [read [open $report_dir/detail_drc.rpt]]]
}
set report [open $report_dir/detail_violations.txt w]
puts $report "violations $violations"
close $report
puts "detail: $violations router violations"
check_antennas -report_file $report_dir/detail_antennas.txt

# save the routed design
# The ECO stage fills the rows and writes the DEF, netlist and GDS for
# sign-off. Cells that repair added since the grid was built get their
# supply pins here.
global_connect
write_db $flow_dir/detail.odb

# count unrouted nets and open supply pins
lassign [count_open_nets $report_dir/detail_checks.txt] unrouted open_supply
puts "detail: $unrouted unrouted nets, $open_supply open supply pins"

# report timing on extracted wires
# Source the constraints again, so that the port reference register is
# picked on the extracted wires.
time_extracted $flow_dir/detail.spef
read_sdc constraints/func.sdc
report_worst_slack -max -digits 1 > $report_dir/detail_wns.txt
report_tns -max -digits 1 > $report_dir/detail_tns.txt
report_worst_slack -min -digits 1 > $report_dir/detail_hold.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -digits 1 > $report_dir/detail_setup_$corner.txt
  report_checks -path_delay min -corner $corner -format end -digits 1 > $report_dir/detail_hold_$corner.txt
}
