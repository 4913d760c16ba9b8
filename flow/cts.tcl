# Minette-DUP clock tree

source flow/libraries.tcl
read_db $flow_dir/place.odb
read_sdc constraints/func.sdc
read_wire_values
set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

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
# the net one level above the nearest free-running leaf buffer of the
# macro's bank. The macro then shares that branch with the registers that
# capture its read, and its 25 fF pin does not slow their edge. Taken
# level with the leaf, the macro came 20 to 35 ps after the registers that
# drive it, and its 50 ps of input hold then cost about 19,000 hold
# buffers. One level up it comes about one buffer earlier.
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
  set source [[$best findITerm A] getNet]
  set parent [$source getFirstOutput]
  if {$parent ne "NULL" && [string match clkbuf* [[$parent getInst] getName]]} {
    set source [[[$parent getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $macro_buffer "clock_macro_[$inst getId]"]
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block "[$buffer getName]_out"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "cts: [llength $macro_clock_pins] macro clock pins hung beside [llength $leaves] free-running leaf buffers"

# legalize the tree
detailed_placement

# time with the built tree
# Source the constraints again so that the port budgets count from the mean
# arrival of the built tree. The wires are estimated first, since the
# constraints pick the port reference register from the arrivals at hand.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/func.sdc

# Return the slow corner's clock latency of every register and macro, by
# instance, midway between the early and the late arrival.
proc clock_latencies {} {
  set latencies [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      dict set latencies [[sta::sta_to_db_pin $pin] getInst] [expr {($early + $late) / 2.0}]
    }
  }
  return $latencies
}

# Return the tap that a clock net hangs from, through buffers and gates.
proc tap_above {net} {
  while {$net ne "NULL"} {
    if {[regexp {^clock_tap_(\d+)_out$} [$net getName] -> tap]} {
      return $tap
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# balance the taps
# The trees below the taps differ in depth, by up to 80 ps between the lane
# column and the smallest channels. Each early tap gets pad buffers ahead of
# its tap buffer until the middle of its registers' latency range meets
# that of the latest tap. The first round pads by whole steps only, so that
# no tap passes the latest one, and measures the step for the later rounds.
set tap_of [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set tap [tap_above [$iterm getNet]]
  if {$tap ne ""} {
    dict set tap_of $inst $tap
  }
}
set pad_cell BUFx4_ASAP7_75t_L
set trim_cell BUFx4_ASAP7_75t_SL
set pad_step 24.0
set trim_step 6.0
set latest ""
set pads [lrepeat [llength $taps] 0]
set trims [lrepeat [llength $taps] 0]
for {set round 0} {$round < 4} {incr round} {
  set latencies [clock_latencies]
  set ranges [dict create]
  dict for {inst tap} $tap_of {
    if {[dict exists $latencies $inst]} {
      dict lappend ranges $tap [dict get $latencies $inst]
    }
  }
  set middles [lrepeat [llength $taps] ""]
  dict for {tap values} $ranges {
    lset middles $tap [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  set known [lsearch -all -inline -not -exact $middles ""]
  if {$round == 1 && [llength $padded]} {
    set gain 0.0
    foreach tap $padded {
      set gain [expr {$gain + ([lindex $middles $tap] - [lindex $previous $tap]) / [lindex $added $tap]}]
    }
    set pad_step [expr {max(5.0, $gain / [llength $padded])}]
  }
  if {$latest eq ""} {
    set latest [tcl::mathfunc::max {*}$known]
  }
  puts [format "cts: round %d, tap middles %s ps, pad step %.1f ps" $round \
    [join [lmap middle $middles {expr {$middle eq "" ? "-" : [format %.0f $middle]}}] " "] $pad_step]
  if {$round == 3} {
    break
  }

  # Pad by whole steps in the first round and to the nearest step in the
  # second. In the third, a tap that passed the latest one has pads turned
  # to the faster SLVT buffer of the same size, a few ps each.
  set padded {}
  set added [lrepeat [llength $taps] 0]
  foreach tap_inst $taps middle $middles {
    set tap [lsearch -exact $taps $tap_inst]
    if {$middle eq ""} {
      continue
    }
    if {$round == 2} {
      set count [expr {min([lindex $pads $tap] - [lindex $trims $tap], round(($middle - $latest) / $trim_step))}]
      for {set step 0} {$step < $count} {incr step} {
        set pad [$block findInst "clock_pad_${tap}_[expr {[lindex $trims $tap] + $step}]"]
        $pad swapMaster [[ord::get_db] findMaster $trim_cell]
      }
      if {$count > 0} {
        lset trims $tap [expr {[lindex $trims $tap] + $count}]
        lappend padded $tap
      }
      continue
    }
    set count [expr {int(floor(($latest - $middle) / $pad_step + ($round ? 0.5 : 0.0)))}]
    if {$count < 1} {
      continue
    }
    lassign [$tap_inst getLocation] x y
    set input [$tap_inst findITerm A]
    set net [$input getNet]
    for {set step 0} {$step < $count} {incr step} {
      set name "clock_pad_${tap}_[expr {[lindex $pads $tap] + $step}]"
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] $name]
      $pad setLocation $x [expr {$y - ($step + 1) * round(0.27 * [$block getDbUnitsPerMicron])}]
      $pad setPlacementStatus PLACED
      [$pad findITerm A] connect $net
      set net [clock_net_from $pad]
    }
    $input disconnect
    $input connect $net
    lset pads $tap [expr {[lindex $pads $tap] + $count}]
    lset added $tap $count
    lappend padded $tap
  }
  if {![llength $padded] && $round >= 2} {
    break
  }
  set previous $middles
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: pad buffers by tap: $pads, turned to SLVT: $trims"

# balance the leaves
# Branches behind the copied clock gates spread by up to 45 ps within one
# tap. Every leaf net whose earliest register comes more than 33 ps before
# the latest register of the design gets pad buffers in front of its
# driver, as many as fit without passing that latest register. At 36 ps
# the registers still spread over 45.3 ps at the fast corner, 0.3 ps over
# the skew limit.
set latencies [clock_latencies]
set leaves [dict create]
dict for {inst latency} $latencies {
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] $latency
}
set latest_register [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
set floor [expr {$latest_register - 33.0}]
set leaf_pads 0
dict for {name values} $leaves {
  set early [tcl::mathfunc::min {*}$values]
  set late [tcl::mathfunc::max {*}$values]
  set count [expr {min(int(ceil(($floor - $early) / $pad_step)), int(floor(($latest_register - $late) / $pad_step)))}]
  if {$count < 1} {
    continue
  }
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL" || [string match clock_* [[$driver getInst] getName]]} {
    continue
  }
  set driver_inst [$driver getInst]
  set input [$driver_inst findITerm [expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]]
  set net [$input getNet]
  lassign [$driver_inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] "clock_leaf_pad_${leaf_pads}"]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [clock_net_from $pad]
    incr leaf_pads
  }
  $input disconnect
  $input connect $net
}
detailed_placement
estimate_parasitics -placement
set values {}
dict for {inst latency} [clock_latencies] {
  if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend values $latency
  }
}
puts [format "cts: %d leaf pad buffers, registers from %.0f ps (floor %.0f) to %.0f ps before, %.0f to %.0f ps after" \
  $leaf_pads [tcl::mathfunc::min {*}[concat {*}[dict values $leaves]]] $floor $latest_register \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
# bring early macros to the registers
# A macro hangs one level above its bank's leaf, so where that branch is
# short its clock comes early: up to 45.3 ps before the registers' mean at
# the slow corner, against a limit of 45 ps. A macro more than 30 ps early
# gets pad buffers in front of its own clock buffer, enough to bring it
# within about 15 ps of the mean. A later macro clock asks more hold of
# the registers that write it, which the hold repair below pays.
set latencies [clock_latencies]
set register_values {}
dict for {inst latency} $latencies {
  if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend register_values $latency
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_values] / [llength $register_values]}]
set macro_pads 0
dict for {inst latency} $latencies {
  if {![[$inst getMaster] isBlock] || $latency >= $register_mean - 30.0} {
    continue
  }
  set count [expr {max(1, round(($register_mean - 15.0 - $latency) / $pad_step))}]
  set driver_inst [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set input [$driver_inst findITerm A]
  set net [$input getNet]
  lassign [$driver_inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] "clock_macro_pad_${macro_pads}"]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [clock_net_from $pad]
    incr macro_pads
  }
  $input disconnect
  $input connect $net
  puts [format "cts: macro %s at %.1f ps, %.1f ps before the mean, gets %d pad buffers" \
    [$inst getName] $latency [expr {$register_mean - $latency}] $count]
}
detailed_placement
estimate_parasitics -placement
report_cts -out_file $report_dir/cts_tree.txt

# save the tree
write_db $flow_dir/tree.odb
report_worst_slack -max -digits 1 > $report_dir/tree_wns.txt
report_worst_slack -min -digits 1 > $report_dir/tree_hold.txt
report_tns -max -digits 1 > $report_dir/tree_tns.txt

# stitch the scan chains again by clock leaf
set clock_latency [clock_latencies]
source flow/stitch.tcl
detailed_placement
estimate_parasitics -placement

# repair slew and load
# The copied clock gates share their enable nets, which now run across
# several taps' areas and need buffers of their own. Their test enables
# hang on the scan enable tree, which repair leaves alone while case
# analysis holds scan_en, so the case analysis is lifted for this step.
# Left on, 333 test-enable pins missed the slew limit at sign-off.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# repair setup in functional mode
repair_timing -setup -max_passes 5

# repair hold at both corners
# Keep only 2 ps in hand. A margin of 10 ps tripled the endpoints to pad,
# mostly direct scan links, and the 37,000 buffers that followed overflowed
# the global route. The routed wires add data delay on short links. The
# macros' inputs need about 50 ps of hold of their own, which the repair
# sees in their Liberty.
repair_timing -hold -hold_margin 2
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
