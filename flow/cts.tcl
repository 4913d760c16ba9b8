# Minette-DUP clock tree

source flow/libraries.tcl
read_db $flow_dir/place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# clock wire estimates
# Time the clock wires as M5, because the platform's figure for clock wires
# (51 ohm/um) is nearly three times that of the layers they use and would
# make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# find the clock pin
set clock_net [[$block findBTerm clk] getNet]
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_pin_y [um [expr {([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2}]]

# find the macro columns
# The list macros of two group pipelines stack in one column, so macros
# that share an x range count once.
set columns {}
set macro_y0 Inf
set macro_y1 -Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [um [$box xMin]] [um [$box xMax]]]
    set macro_y0 [expr {min($macro_y0, [um [$box yMin]])}]
    set macro_y1 [expr {max($macro_y1, [um [$box yMax]])}]
  }
}
set columns [lsort -real -index 0 [lsort -unique $columns]]

# place the taps
# Every gap between macro columns that is wider than two keep-outs is a
# channel and gets one tap at mid-height. The widest gap is the lane
# column, which holds the lanes and both allocators and gets two taps.
set gaps {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set x0 [lindex $left 1]
  set x1 [lindex $right 0]
  if {$x1 - $x0 > 4.0} {
    lappend gaps [list $x0 $x1]
  }
}
set lane_width 0.0
foreach gap $gaps {
  lassign $gap x0 x1
  if {$x1 - $x0 > $lane_width} {
    set lane_width [expr {$x1 - $x0}]
  }
}
set tap_y [expr {($macro_y0 + $macro_y1) / 2.0}]
set tap_xs {}
foreach gap $gaps {
  lassign $gap x0 x1
  if {$x1 - $x0 == $lane_width} {
    lappend tap_xs [expr {$x0 + 0.25 * ($x1 - $x0)}] [expr {$x0 + 0.75 * ($x1 - $x0)}]
  } else {
    lappend tap_xs [expr {($x0 + $x1) / 2.0}]
  }
}
puts [format "cts: %d taps in %d channels and the lane column" [llength $tap_xs] [expr {[llength $gaps] - 1}]]

# Make a clock buffer at a place in um and return it.
set tree_cell BUFx16f_ASAP7_75t_L
proc clock_buffer {name x y} {
  set master [[ord::get_db] findMaster $::tree_cell]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Make a clock net driven by a buffer's output and return it.
proc clock_net_from {inst} {
  set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Return the index of the tap nearest in x.
proc nearest_tap {x} {
  set nearest 0
  for {set index 1} {$index < [llength $::tap_xs]} {incr index} {
    if {abs([lindex $::tap_xs $index] - $x) < abs([lindex $::tap_xs $nearest] - $x)} {
      set nearest $index
    }
  }
  return $nearest
}

# split the sinks among the taps
# Each register, clock gate and synchronizer flop goes to the tap nearest
# in x, which is the channel of the bank whose band area it sits in. The
# macros are taken off the clock here and hung on their bank's register
# tree once it is built, so that they are not balanced as a tree of their
# own.
set taps {}
set tap_nets {}
foreach x $tap_xs {
  set tap [clock_buffer "clock_tap_[llength $taps]" $x $tap_y]
  lappend taps $tap
  lappend tap_nets [clock_net_from $tap]
}
set macro_clock_pins {}
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
    $iterm disconnect
    continue
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets [nearest_tap [um [lindex [$inst getLocation] 0]]]]
  incr moved
}
puts "cts: $moved sinks moved to the taps, [llength $macro_clock_pins] macro clock pins held back"

# copy the clock gates by tap
# Synthesis gives one clock gate to each enable, and placement spreads the
# registers of some gates over 500 um of the strip. Each gate is copied
# into every tap's area that holds its registers, so that every gated tree
# stays as local as the free-running ones and can be balanced against them.
# A share of fewer than 8 registers joins the nearest larger share instead.
set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set least_copy 8
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [nearest_tap [um [lindex [[$iterm getInst] getLocation] 0]]] $iterm
    }
  }
  set sizes [lsort -integer -decreasing -stride 2 -index 1 [dict map {tap pins} $groups {llength $pins}]]
  set home [lindex $sizes 0]
  foreach {tap size} [lsort -integer -stride 2 -index 1 $sizes] {
    if {$size >= $least_copy || $tap == $home} {
      continue
    }
    set target $home
    foreach other [dict keys $groups] {
      if {$other != $tap && [llength [dict get $groups $other]] >= $least_copy
          && abs($other - $tap) < abs($target - $tap)} {
        set target $other
      }
    }
    dict lappend groups $target {*}[dict get $groups $tap]
    dict unset groups $tap
  }
  foreach tap [dict keys $groups] {
    set pins [dict get $groups $tap]
    set x 0.0
    set y 0.0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set x [expr {$x + [um $pin_x] / [llength $pins]}]
      set y [expr {$y + [um $pin_y] / [llength $pins]}]
    }
    if {$tap == $home} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tap$tap"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_tap$tap"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    [$copy findITerm CLK] disconnect
    [$copy findITerm CLK] connect [lindex $tap_nets $tap]
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
  }
}
puts "cts: [llength $gates] clock gates, $copies copies added"

# build the spine
# The taps are joined by a binary spine of buffers in the south band, just
# below the macro row, where buffers can stand at any x. Each node sits
# where the wire to the farthest tap is equally long on both sides, so
# every tap sees the same wire length from the spine's root.
set spine_y [expr {$macro_y0 - 4.0}]
set level 0
set nodes [lmap tap $taps x $tap_xs {list $tap $x 0.0}]
while {[llength $nodes] > 1} {
  set parents {}
  foreach {west east} $nodes {
    if {$east eq ""} {
      lappend parents $west
      continue
    }
    lassign $west west_inst west_x west_reach
    lassign $east east_inst east_x east_reach
    set x [expr {($west_x + $east_x + $east_reach - $west_reach) / 2.0}]
    set x [expr {min(max($x, $west_x), $east_x)}]
    set node [clock_buffer "clock_spine_${level}_[llength $parents]" $x $spine_y]
    set net [clock_net_from $node]
    [$west_inst findITerm A] connect $net
    [$east_inst findITerm A] connect $net
    lappend parents [list $node $x [expr {$x - $west_x + $west_reach}]]
  }
  set nodes $parents
  incr level
}
lassign [lindex $nodes 0] spine_root spine_x spine_reach
puts [format "cts: spine of %d levels, root at x %.1f um, %.1f um to each tap" $level $spine_x $spine_reach]

# run the trunk from the clock pin
# The trunk starts with a buffer beside the pin and repeats at most every
# 120 um along the spine's row to the spine's root.
set trunk_reach 120.0
set core_x0 [um [[$block getCoreArea] xMin]]
set trunk_x [expr {$core_x0 + 4.0}]
set trunk [clock_buffer clock_trunk_0 $trunk_x $clock_pin_y]
[$trunk findITerm A] connect $clock_net
set steps [expr {max(1, int(ceil(($spine_x - $trunk_x) / $trunk_reach)))}]
set pitch [expr {($spine_x - $trunk_x) / $steps}]
for {set step 1} {$step < $steps} {incr step} {
  set net [clock_net_from $trunk]
  set trunk [clock_buffer "clock_trunk_$step" [expr {$trunk_x + $step * $pitch}] $spine_y]
  [$trunk findITerm A] connect $net
}
[$spine_root findITerm A] connect [clock_net_from $trunk]
puts [format "cts: trunk of %d buffers, %.1f um apart" $steps $pitch]

# legalize the new buffers
detailed_placement

# build the trees below the taps
# Trees are built on every clock gate's output first and on the tap nets
# after, so that each tap's tree sees how late the gated registers come and
# balances the free-running ones against them. A gated net that is not
# listed gets no tree. The trunk and spine stay as placed. CTS_ARGS carries
# the tool's own limits, such as a bound on skew.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_cells -root_buf BUFx12_ASAP7_75t_L {*}$tree_options
set tap_names [lmap net $tap_nets {$net getName}]
clock_tree_synthesis -clk_nets $tap_names -buf_list $tree_cells -root_buf BUFx12_ASAP7_75t_L {*}$tree_options
puts "cts: trees built on [llength $tap_names] taps and [llength $gated_nets] gated nets"

# mark the gated part of the tree
# A net behind a clock gate must never take a macro, which would then be
# clocked only when the gate is open.
set gated {}
set pending $gated_nets
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $gated $name]} {
    continue
  }
  dict set gated $name 1
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend pending [$next getName]
      }
    }
  }
}

# hang the macros on the register tree
# Each macro's clock pin gets a BUFx8 of its own beside the pin, fed from
# the same net as the nearest free-running leaf buffer of the macro's bank.
# The macro then shares that branch with the registers that capture its
# read, and its 25 fF pin does not slow their edge.
proc bank_of {name} {
  set bank ""
  regexp {^(g_[a-z]+_bank\[\d+\])} [string map {\\ ""} $name] -> bank
  return $bank
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $gated [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set banks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([string match SDF* [$master getName]] || [string match DFF* [$master getName]])} {
      lappend banks [bank_of [[$iterm getInst] getName]]
    }
  }
  if {[llength $banks]} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list [$driver getInst] $x $y [lsort -unique $banks]]
  }
}

set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set bank [bank_of [$inst getName]]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_x leaf_y banks
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$bank in $banks} {
      set distance [expr {$distance / 4}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer "clock_macro_[$inst getId]"]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "[$buffer getName]_out"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "cts: [llength $macro_clock_pins] macro clock pins hung beside [llength $leaves] free-running leaf buffers"

# legalize and report the tree
detailed_placement
report_cts -out_file $report_dir/cts_tree.txt

# save the tree
write_db $flow_dir/tree.odb

# time with the built tree
# Source the constraints again so that the port budgets count from the mean
# arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/tree_wns.txt
report_worst_slack -min -digits 1 > $report_dir/tree_hold.txt
report_tns -max -digits 1 > $report_dir/tree_tns.txt

# repair slew and load
# The copied clock gates share their enable nets, which now run across
# several taps' areas and need buffers of their own.
repair_design

# repair setup in functional mode
repair_timing -setup -max_passes 5

# repair hold at both corners
# Keep 10 ps of hold in hand for the routed wires. The macros' inputs need
# about 50 ps of hold of their own, which the repair sees in their Liberty.
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# save the repaired design
write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def

# report timing with the built tree
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/cts_wns.txt
report_tns -max -digits 1 > $report_dir/cts_tns.txt
report_worst_slack -min -digits 1 > $report_dir/cts_hold.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -digits 1 > $report_dir/cts_setup_$corner.txt
  report_checks -path_delay min -corner $corner -format end -digits 1 > $report_dir/cts_hold_$corner.txt
}
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
report_design_area > $report_dir/cts_area.txt
puts "cts: [read [open $report_dir/cts_wns.txt]]"
