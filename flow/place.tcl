# Minette-DUP placement

source flow/libraries.tcl
read_db $flow_dir/pdn.odb
read_sdc constraints/func.sdc
read_wire_values
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $flow_dir/reports
file mkdir $report_dir

# taps and end caps
# A tap every 25 um keeps every cell within the kit's reach of one, in the
# 12 um channels too.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0
global_connect

# signal layers
set_routing_layers -signal M2-M7

# global placement
# Routability-driven placement at a density of 0.80 keeps the lanes in the
# lane column. At 0.60 a third of the lanes' registers spread west over the
# pending banks, and their wires crossed bank 3's macros on M4 and M6 four
# thousand times, which overflowed the global route there. At 0.85 the
# south band beside the lane column overflowed by 122 gcells after the
# clock tree, and the pending banks' forwarding paths lost up to 100 ps to
# detours (runs/29).
global_placement -timing_driven -routability_driven -density 0.80

# scan chains by location
source flow/stitch.tcl

# build the scan enable tree
# Left to repair, scan_en became a chain of repeaters some 40 deep. Its
# loads are gathered instead in tiles of 10 um, each with a BUFx4 at its
# centre, those in tiles of 50 um under a BUFx8, and those in tiles of
# 200 um under a BUFx12f, which the port drives.
# Collect the loads through the buffers and inverter pairs that placement
# put on the net, and remove those cells.
set enable_net [$block findNet scan_en]
set sinks {}
set nets [list [list $enable_net 0]]
set removed 0
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$output ne "NULL"} {
        lappend nets [list $output [expr {[regexp {^(CK)?INV} $master] ? !$inverted : $inverted}]]
      }
      continue
    }
    if {$inverted} {
      error "place: [$inst getName] takes scan_en inverted"
    }
    lassign [$inst getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {$net ne $enable_net} {
    odb::dbNet_destroy $net
  }
}
puts "place: scan enable has [llength $sinks] loads, $removed buffers removed"
set enable_level 0
foreach {tile cell} {10 BUFx4_ASAP7_75t_L 50 BUFx8_ASAP7_75t_L 200 BUFx12f_ASAP7_75t_L} {
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink iterm x y
    dict lappend groups [list [expr {$x / ($tile * $dbu)}] [expr {$y / ($tile * $dbu)}]] $sink
  }
  set drivers {}
  dict for {key members} $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
    set name "scan_enable_${enable_level}_[llength $drivers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
  }
  puts "place: scan enable level $enable_level, [llength $drivers] ${cell}s over [llength $sinks] loads"
  set sinks $drivers
  incr enable_level
}
foreach sink $sinks {
  [lindex $sink 0] connect $enable_net
}
global_connect

# port buffers and electrical repair
# Lift the case analysis on scan_en while repairing, since repair leaves
# a constant net alone and the long wires of its tree need repeaters.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup repair in functional mode
estimate_parasitics -placement
repair_timing -setup -max_passes 10

# detailed placement
# Legalizing after timing repair can carry a cell far from its net. The long
# wires that result are repaired, and setup once more on the legal rows.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -max_passes 2
detailed_placement
check_placement

# save the placed design
write_db $flow_dir/place.odb
write_def $flow_dir/placed.def

# report timing at the slow corner
# Both corners are loaded. Setup is set by the slow one, and clocks are
# still ideal.
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/place_wns.txt
report_tns -max -digits 1 > $report_dir/place_tns.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/place_setup_paths.txt
report_worst_slack -min -digits 1 > $report_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
report_design_area > $report_dir/place_area.txt

# count threshold flavours
set counts [dict create LVT 0 SLVT 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  switch -glob -- [$master getName] {
    *_ASAP7_75t_SL {dict incr counts SLVT}
    *_ASAP7_75t_L {dict incr counts LVT}
    default {dict incr counts other}
  }
}
set total [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "place: %d cells, SLVT %.1f%%" $total $slvt_share]

# estimate congestion
# The trial route holds back the shares of M2 to M7 that the global route
# stage holds back, so that its overflow foretells that stage's. Given to
# the placer as well, the same shares made placed setup 33 ps worse and
# the route stage's overflow larger (137 gcells against 63), so they are
# set only after the placed design is saved.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -verbose -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt

# count the wires across the cut east of the lane column
# The lane column is the widest gap in the macro row. The cut runs through
# the middle of the first macro east of it, where M2 and M4 are open only
# in the bands above and below the macros.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set macros [lsort -integer -index 0 $macros]
set widest 0
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$gap > $widest} {
    set widest $gap
    lassign $right cut_x0 cut_x1 macro_y0 macro_y1
  }
}
set cut_x [expr {($cut_x0 + $cut_x1) / 2}]
set core [$block getCoreArea]
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if {[$layer getDirection] eq "HORIZONTAL" && [$box xMin] <= $cut_x && [$box xMax] > $cut_x} {
      set name [$layer getName]
      if {$name ni $seen} {
        lappend seen $name
        dict incr crossing $name
      }
    }
  }
}
set report [open $report_dir/place_cut.txt w]
puts $report [format "cut at x = %.2f um, through the first macro east of the lane column" [expr {double($cut_x) / $dbu}]]
puts $report [format "%-6s %8s %8s %8s" layer wires tracks use]
set all_wires 0
set all_tracks 0
foreach name {M2 M4 M6} {
  set tracks 0
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
  foreach y [$grid getGridY] {
    if {$y < [$core yMin] || $y > [$core yMax]} {
      continue
    }
    if {$name ne "M6" && $y >= $macro_y0 && $y <= $macro_y1} {
      continue
    }
    incr tracks
  }
  set wires [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : 0}]
  incr all_wires $wires
  incr all_tracks $tracks
  puts $report [format "%-6s %8d %8d %7.1f%%" $name $wires $tracks [expr {100.0 * $wires / $tracks}]]
}
puts $report [format "%-6s %8d %8d %7.1f%%" all $all_wires $all_tracks [expr {100.0 * $all_wires / $all_tracks}]]
close $report
puts [read [open $report_dir/place_cut.txt]]
