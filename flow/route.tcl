# Minette-DUP global route

source flow/libraries.tcl
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_wire_values
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $flow_dir/reports
file mkdir $report_dir

# signal layers
# M1 is left to the cells' own pins, so signals stay on M1 to M7. M8 and M9
# carry only the power mesh.
set_routing_layers -signal M2-M7

# Hold back a quarter of M2 and M3 for the ways into the cells' pins, and a
# tenth above, where the tracks are free of pins. The flat quarter left
# the crossbar's cuts beside the lane column over capacity, on edges that
# still had free tracks.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# route globally
# Overflow is accepted here so that the database and the congestion report
# are always written. Detailed routing refuses a route with overflow.
set congestion_file $report_dir/route_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -verbose -congestion_report_file $congestion_file

# repair with global route parasitics
# Cells that repair adds or resizes are legalized and their nets routed
# again at the end of the incremental session. The scan enable tree is
# repaired for slew too, with its case analysis lifted.
# The constraints are read only now, because their port budgets count
# from a reference register that they pick by its clock arrival. Read
# before any wire was estimated, they picked one that sits near the mean
# only without wires, and the ECO then read input hold 17 ps pessimistic at
# the fast corner and input setup 25 ps optimistic at the slow one.
estimate_parasitics -global_routing
read_sdc constraints/func.sdc
report_worst_slack -max -digits 1 > $report_dir/route_wns_before_repair.txt
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -max_passes 5
repair_timing -hold -hold_margin 2
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file

# save the routed design
write_db $flow_dir/route.odb
write_def $flow_dir/route.def
write_guides $flow_dir/route.guide

# report timing at both corners
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/route_wns.txt
report_tns -max -digits 1 > $report_dir/route_tns.txt
report_worst_slack -min -digits 1 > $report_dir/route_hold.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -digits 1 > $report_dir/route_setup_$corner.txt
  report_checks -path_delay min -corner $corner -format end -digits 1 > $report_dir/route_hold_$corner.txt
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $report_dir/route_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.txt
report_design_area > $report_dir/route_area.txt

# count overflowed gcells
# The router writes one marker for each gcell that is still over capacity.
set overflow 0
if {[file exists $congestion_file]} {
  set overflow [regexp -all {violation type} [read [open $congestion_file]]]
}
set report [open $report_dir/route_overflow.txt w]
puts $report "overflow $overflow"
close $report
puts "route: $overflow gcells over capacity"

# count the wires across the cut east of the lane column
# The cut runs through the middle of the first macro east of the widest gap
# in the macro row, where M2 and M4 are open only in the bands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set macros [lsort -integer -index 0 $macros]
set widest 0
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > $widest} {
    set widest [expr {[lindex $right 0] - [lindex $left 1]}]
    lassign $right cut_x0 cut_x1 macro_y0 macro_y1
  }
}
set cut_x [expr {($cut_x0 + $cut_x1) / 2}]
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getDirection] eq "HORIZONTAL" && [$box xMin] <= $cut_x && [$box xMax] > $cut_x} {
      lappend layers [[$guide getLayer] getName]
    }
  }
  foreach name [lsort -unique $layers] {
    dict incr crossing $name
  }
}
set core [$block getCoreArea]
set report [open $report_dir/route_cut.txt w]
puts $report [format "cut at x = %.2f um" [expr {double($cut_x) / $dbu}]]
puts $report [format "%-6s %8s %8s %8s" layer wires tracks use]
foreach name {M2 M4 M6} {
  set tracks 0
  foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer $name]] getGridY] {
    if {$y >= [$core yMin] && $y <= [$core yMax] && ($name eq "M6" || $y < $macro_y0 || $y > $macro_y1)} {
      incr tracks
    }
  }
  set wires [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : 0}]
  puts $report [format "%-6s %8d %8d %7.1f%%" $name $wires $tracks [expr {100.0 * $wires / $tracks}]]
}
close $report
puts [read [open $report_dir/route_cut.txt]]
