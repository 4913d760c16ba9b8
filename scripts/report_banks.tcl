# Minette-DUP bank distance and slack report

source flow/libraries.tcl
set database $flow_dir/eco.odb
if {[info exists ::env(BANKS_DB)]} {
  set database $::env(BANKS_DB)
}
if {![file readable $database]} {
  puts "report_banks: FAIL: $database is missing"
  exit 1
}
read_db $database
set ::clock_tree_built 1
read_wire_values
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $flow_dir/reports
file mkdir $report_dir

# wire parasitics
# A database without detailed wires is timed on its global routes, so the
# report can be read before detailed routing has run.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set parasitics extracted
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/banks_slow.spef
  read_spef -corner slow $flow_dir/banks_slow.spef
} else {
  set parasitics "global-route estimate"
  estimate_parasitics -global_routing
}
puts "report_banks: $database, $parasitics parasitics, slow corner"

# read the constraints on the wires
# Their port budgets count from a reference register picked by its clock
# arrival, so they follow the parasitics.
read_sdc constraints/func.sdc

# Return the flip-flops and SRAMs among the given cells.
proc storage {cells} {
  lmap cell $cells {
    expr {[string match {*DF*} [get_property $cell ref_name]] || [string match fakeram* [get_property $cell ref_name]] \
      ? $cell : [continue]}
  }
}

# Return the data pins of the given cells: flip-flop D, clock-gate ENA and
# every SRAM input but the clock. Scan inputs are left out, because the
# chains link registers of different units.
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    set cell_type [get_property $cell ref_name]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {([string match {*DF*} $cell_type] && $name eq "D") || ([string match ICG* $cell_type] && $name eq "ENA")
          || ([string match fakeram* $cell_type] && $name ne "clk")} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Return the worst setup slack in ps at the slow corner from the clock pins
# of one set of cells to the given data pins, or "none" where no path joins
# them.
proc worst_slack {from_cells to_pins} {
  set ends [find_timing_paths -from $from_cells -to $to_pins -path_delay max -corner slow -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

# Return the smallest of the given slacks, or "none" if a hop has no path.
proc least {args} {
  if {"none" in $args} {
    return none
  }
  return [tcl::mathfunc::min {*}$args]
}

# Return the mean x in um of the given cells' centres.
proc mean_x {cells} {
  set sum 0.0
  foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
  }
  return [expr {$sum / [llength $cells] / $::dbu}]
}

# find the banks by their macros
set pending_banks {}
set group_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_(pending|group)_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> kind index]} {
    lappend ${kind}_banks $index
  }
}
set pending_banks [lsort -integer -unique $pending_banks]
set group_banks [lsort -integer -unique $group_banks]
puts "report_banks: [llength $pending_banks] pending banks, [llength $group_banks] group banks"
if {![llength $pending_banks]} {
  puts "report_banks: FAIL: no pending bank macros in $database"
  exit 1
}

# place the lane column
# Distances are taken along the strip, from the mean x of the lane issue
# registers to the centre of each bank's macros.
set lane_issue [storage [get_cells {g_lane\[*\].u_lane.request_*}]]
if {![llength $lane_issue]} {
  puts "report_banks: FAIL: no lane issue registers in $database"
  exit 1
}
set lane_x [mean_x $lane_issue]
set lane_pins [data_pins [get_cells {g_lane\[*\].u_lane.*}]]
set failures {}

# time the lane side of the relays
# Each lane has one request relay and one return relay, which serve the banks
# of both halves.
set request_cells [get_cells {g_relay\[*\].u_request.*}]
set return_cells [get_cells {g_relay\[*\].u_return.*}]
if {![llength $request_cells] || ![llength $return_cells]} {
  puts "report_banks: FAIL: no relays in $database"
  exit 1
}
set request_registers [storage $request_cells]
set return_pins [data_pins $return_cells]
set to_relay [worst_slack $lane_issue [data_pins $request_cells]]
set to_lane [worst_slack [storage $return_cells] $lane_pins]
set relay_rows {}
lappend relay_rows [format "%-12s %9.1f %15s %15s" request [mean_x $request_cells] $to_relay -]
lappend relay_rows [format "%-12s %9.1f %15s %15s" return [mean_x $return_cells] - $to_lane]
if {$to_relay eq "none" || $to_lane eq "none"} {
  lappend failures "the relays have no path from or to the lanes"
}

# time each pending bank through the relays
set pending_rows {}
foreach index $pending_banks {
  set bank "g_pending_bank\[$index\]"
  set bank_cells [storage [get_cells "g_pending_bank\\\[$index\\\].u_bank.*"]]
  set bank_x [mean_x [get_cells "g_pending_bank\\\[$index\\\].u_bank.*" -filter "ref_name =~ fakeram*"]]
  set distance [expr {abs($bank_x - $lane_x)}]
  set bank_pins [data_pins [get_cells "g_pending_bank\\\[$index\\\].u_bank.*"]]
  set to_bank [worst_slack $request_registers $bank_pins]
  set from_bank [worst_slack $bank_cells $return_pins]
  if {$to_bank eq "none"} {
    lappend failures "$bank has no path from a relay"
  }
  if {$from_bank eq "none"} {
    lappend failures "$bank has no path back to a relay"
  }
  lappend pending_rows [format "%-18s %9.1f %11.1f %8s %8s" $bank $bank_x $distance \
    [least $to_relay $to_bank] [least $from_bank $to_lane]]
}

# time each group bank against the group allocator and the output units
set group_rows {}
if {[llength $group_banks]} {
  set allocator_cells [storage [get_cells {u_group_alloc.*}]]
  set output_pins [data_pins [get_cells {u_merger.* u_spill.* u_group_alloc.*}]]
}
foreach index $group_banks {
  set bank "g_group_bank\[$index\]"
  set bank_cells [get_cells "g_group_bank\\\[$index\\\].u_bank.*"]
  set bank_x [mean_x [get_cells "g_group_bank\\\[$index\\\].u_bank.*" -filter "ref_name =~ fakeram*"]]
  set in [worst_slack $allocator_cells [data_pins $bank_cells]]
  set out [worst_slack [storage $bank_cells] $output_pins]
  if {$in eq "none" || $out eq "none"} {
    lappend failures "$bank has no path in or out"
  }
  lappend group_rows [format "%-18s %9.1f %11.1f %8s %8s" $bank $bank_x [expr {abs($bank_x - $lane_x)}] $in $out]
}

# write the report
set report [open $report_dir/banks.txt w]
puts $report "database $database"
puts $report "parasitics $parasitics, slow corner, setup slack in ps"
puts $report [format "lane column at x = %.1f um" $lane_x]
puts $report ""
puts $report [format "%-12s %9s %15s %15s" relay x_um lane_to_relay relay_to_lane]
puts $report [join $relay_rows \n]
puts $report ""
puts $report [format "%-18s %9s %11s %8s %8s" bank x_um distance_um out back]
puts $report [join $pending_rows \n]
if {[llength $group_rows]} {
  puts $report ""
  puts $report [format "%-18s %9s %11s %8s %8s" bank x_um distance_um in out]
  puts $report [join $group_rows \n]
}
close $report
puts [read [open $report_dir/banks.txt]]

if {[llength $failures]} {
  foreach failure $failures {
    puts "report_banks: FAIL: $failure"
  }
  exit 1
}
puts "report_banks: every bank has paths out and back"
