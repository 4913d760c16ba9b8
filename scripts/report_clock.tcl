# Minette-DUP clock tree report

source flow/libraries.tcl
set database $flow_dir/cts.odb
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
}
read_db $database
set ::clock_tree_built 1
read_wire_values
estimate_parasitics -placement
read_sdc constraints/func.sdc
set report_dir $flow_dir/reports
file mkdir $report_dir

# limits
# The farthest tap is about 770 um of wire from the west clock pin, which
# costs about 430 ps in repeated M5 at the slow corner, and the tap trees
# and clock gates add about 300 ps. Skew is held to 5% of the period. The
# registers on port paths must lie within 30 ps of the mean at every
# corner, the tighter of the two limits that sign-off allows. Clock slew is
# read at the slow corner, which bounds the limit of 60 ps at typical from
# above.
set insertion_limit 750.0
set skew_limit 45.0
set port_limit 30.0
set macro_limit 45.0
set slew_limit 60.0

# Return the rising edge's latency at a clock pin, midway between early and
# late, or nothing where the clock does not reach it.
proc latency {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# sort the clock pins
set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell]} {
    lappend macro_pins $pin
  } elseif {![string match ICG* $cell]} {
    lappend register_pins $pin
  }
}
set port_cells {}
set data_inputs [get_ports {rec_valid rec_lanes[*] rec_data[*] mark_ready spill_ready scan_in[*]}]
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}
set port_pins [lmap pin $register_pins {
  expr {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]}
}]
puts "report_clock: $database, [llength $register_pins] registers, [llength $port_pins] on port paths,\
  [llength $macro_pins] macros"
if {![llength $register_pins] || ![llength $port_pins] || [llength $macro_pins] != 32} {
  puts "report_clock: FAIL: the design lacks registers, port registers or macros"
  exit 1
}

# measure each corner
set lines {}
set failures 0
foreach scene {slow fast} {
  set latencies [dict create]
  foreach pin $register_pins {
    set value [latency $pin $scene]
    if {$value eq ""} {
      puts "report_clock: FAIL: the clock does not reach [get_full_name $pin]"
      exit 1
    }
    dict set latencies $pin $value
  }
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set port_offset 0.0
  foreach pin $port_pins {
    set port_offset [expr {max($port_offset, abs([dict get $latencies $pin] - $mean))}]
  }
  set macro_offset 0.0
  foreach pin $macro_pins {
    set value [latency $pin $scene]
    if {$value eq ""} {
      puts "report_clock: FAIL: the clock does not reach [get_full_name $pin]"
      exit 1
    }
    set macro_offset [expr {max($macro_offset, abs($value - $mean))}]
  }
  lappend lines [list "insertion, $scene" $mean $insertion_limit]
  lappend lines [list "skew at registers, $scene" $skew $skew_limit]
  lappend lines [list "port registers from mean, $scene" $port_offset $port_limit]
  lappend lines [list "macros from mean, $scene" $macro_offset $macro_limit]
}

# measure clock slew
set slew 0.0
foreach pin [concat $register_pins $macro_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
}
lappend lines [list "clock slew, slow" $slew $slew_limit]

# compare with the limits
set report [open $report_dir/clock.txt w]
puts $report [format "%-32s %9s %9s %s" figure ps limit result]
foreach line $lines {
  lassign $line label value limit
  set result pass
  if {$value > $limit} {
    set result FAIL
    incr failures
  }
  puts $report [format "%-32s %9.1f %9.1f %s" $label $value $limit $result]
}
close $report
puts [read [open $report_dir/clock.txt]]
if {$failures} {
  puts "report_clock: $failures figures over their limits"
  exit 1
}
puts "report_clock: all figures within their limits"
