# Minette-DUP bank region utilization

# Each bank owns the full-height strip over its macros plus half of each
# neighbouring channel. The report gives the standard-cell area placed in
# that strip against its free area (strip less macros).
set def_file [expr {[info exists ::env(REGIONS_DEF)] ? $::env(REGIONS_DEF) : "build/flow/placed.def"}]
if {![file readable $def_file]} {
  puts "report_regions: FAIL: $def_file is missing"
  exit 1
}

# read the layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram7_256x32.lef} {
  read_lef $lef_dir/$lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [$core yMin]
set core_top [$core yMax]

# collect the macros of each bank by instance name
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {(g_(pending|group)_bank\\?\[[0-9]+\\?\])} [$inst getName] -> bank]} {
    puts "report_regions: FAIL: macro [$inst getName] belongs to no bank"
    exit 1
  }
  set box [$inst getBBox]
  if {[dict exists $banks $bank]} {
    lassign [dict get $banks $bank] left right area
    dict set banks $bank [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}] \
      [expr {$area + double([$box getDX]) * [$box getDY]}]]
  } else {
    dict set banks $bank [list [$box xMin] [$box xMax] [expr {double([$box getDX]) * [$box getDY]}]]
  }
}

# split the channels between neighbours
set order [lsort -real -index 1 [lmap {name span} $banks {list $name [lindex $span 0]}]]
set names [lmap pair $order {lindex $pair 0}]
set count [llength $names]
set bounds {}
for {set i 0} {$i < $count} {incr i} {
  lassign [dict get $banks [lindex $names $i]] left right
  if {$i > 0} {
    set left [expr {([lindex [dict get $banks [lindex $names [expr {$i - 1}]]] 1] + $left) / 2}]
  }
  if {$i < $count - 1} {
    set right [expr {($right + [lindex [dict get $banks [lindex $names [expr {$i + 1}]]] 0]) / 2}]
  }
  lappend bounds [list $left $right]
}

# sum the cells whose centre falls in each strip
set cell_area [lrepeat $count 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $bounds $i] left right
    if {$centre >= $left && $centre < $right} {
      lset cell_area $i [expr {[lindex $cell_area $i] + double([$box getDX]) * [$box getDY]}]
      break
    }
  }
}

# print one row a bank
puts [format "%-18s %9s %9s %11s %11s %6s" bank x_from_um x_to_um free_um2 cells_um2 util]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $bounds $i] left right
  set strip [expr {double($right - $left) * ($core_top - $core_bottom)}]
  set free [expr {($strip - [lindex [dict get $banks [lindex $names $i]] 2]) / ($dbu * $dbu)}]
  set used [expr {[lindex $cell_area $i] / ($dbu * $dbu)}]
  puts [format "%-18s %9.1f %9.1f %11.0f %11.0f %5.1f%%" [lindex $names $i] \
    [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] $free $used [expr {100.0 * $used / $free}]]
}
