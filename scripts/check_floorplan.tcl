# Minette-DUP floorplan and scan check

# Run from the repository root with the open layout tool:
#   openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_DEF and CHECK_NETLIST name other inputs. CHECK_STITCHED=1 makes
# unstitched scan chains a failure.
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set def_file [setting CHECK_DEF build/flow/placed.def]
set netlist [setting CHECK_NETLIST build/flow/synth.v]
set stitched_required [setting CHECK_STITCHED 0]

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "check_floorplan: pass: $text"
  } else {
    puts "check_floorplan: FAIL: $text"
    incr ::failures
  }
}

# read the layout
foreach file [list $def_file $netlist flow/place.tcl] {
  if {![file readable $file]} {
    puts "check_floorplan: FAIL: $file is missing"
    exit 1
  }
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram7_256x32.lef} {
  read_lef $lef_dir/$lef
}
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {double($value) / $::dbu}
}
proc area_of {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# find the core from the rows
set core_x0 1e12
set core_y0 1e12
set core_x1 -1e12
set core_y1 -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set core_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
set die [$block getDieArea]

# check the outline's starting utilization
# The synthesized netlist with its flip-flops counted as scan cells, and the
# macros, must fill 58% of the core, within one point.
set cell_area 0.0
set netlist_channel [open $netlist]
while {[gets $netlist_channel line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
    continue
  }
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_L)$} $cell -> size corner] && ![regexp {\.sync_(first|second)\$} $name]} {
    set cell SDFHx${size}_$corner
  }
  set master [$db findMaster $cell]
  if {$master ne "NULL"} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
close $netlist_channel
set start_utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {abs($start_utilization - 58.0) <= 1.0}] \
  [format "starting utilization %.1f%% of a %.1f x %.1f um core" $start_utilization \
    [microns [expr {$core_x1 - $core_x0}]] [microns [expr {$core_y1 - $core_y0}]]]

# check the outline's shape
# Until the RTL is frozen again, the outline follows the netlist: a core five
# times as long as it is high, within one row, and a margin of 8 rows around it.
set core_size [list [microns [expr {$core_x1 - $core_x0}]] [microns [expr {$core_y1 - $core_y0}]]]
set die_size [list [microns [expr {[$die xMax] - [$die xMin]}]] [microns [expr {[$die yMax] - [$die yMin]}]]]
set margin [expr {8 * 0.270}]
verdict [expr {abs([lindex $core_size 0] - 5.0 * [lindex $core_size 1]) <= 5.0 * 0.270
               && abs([lindex $die_size 0] - [lindex $core_size 0] - 2.0 * $margin) < 0.001
               && abs([lindex $die_size 1] - [lindex $core_size 1] - 2.0 * $margin) < 0.001}] \
  [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, 5:1 with a margin of 8 rows" \
    {*}$die_size {*}$core_size]

# collect macros and cells
set macros {}
set cells 0
set slvt 0
set placed_area 0.0
set plain_flops {}
set scan_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [area_of $master]}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match DFF* $name]} {
    lappend plain_flops [$inst getName]
  }
  if {[string match SDFH* $name]} {
    lappend scan_cells $inst
  }
}
puts [format "check_floorplan: placed utilization %.1f%% with taps and repair buffers" \
  [expr {100.0 * $placed_area / $core_area}]]

# check the threshold mix
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= 25.0}] [format "SLVT share %.1f%% of %d cells" $share $cells]

# check the macro row
# Every macro is upright (R0 or MY), lies across the middle of the strip,
# has a keep-out of at least 1 um and faces its pins (the M4 pins on the
# west edge of an R0 macro) into a channel of at least 10 um. A macro
# turned otherwise is judged as if it were R0.
verdict [expr {[llength $macros] == 32}] "[llength $macros] macros"
set middle [expr {($core_y0 + $core_y1) / 2}]
set turned {}
set off_row {}
set no_keep_out {}
set no_channel {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend turned "$name $orient"
  }
  if {[$box yMin] >= $middle + 42 * $dbu || [$box yMax] <= $middle - 42 * $dbu} {
    lappend off_row $name
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < 0.999 * $dbu} {
    lappend no_keep_out $name
  }
  set pin_x [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
  set gap 1e12
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$orient ne "MY" && [$other_box xMax] <= $pin_x} {
      set gap [expr {min($gap, $pin_x - [$other_box xMax])}]
    }
    if {$orient eq "MY" && [$other_box xMin] >= $pin_x} {
      set gap [expr {min($gap, [$other_box xMin] - $pin_x)}]
    }
  }
  if {$gap < 10 * $dbu} {
    lappend no_channel [format "%s (%.1f um)" $name [microns $gap]]
  }
}
verdict [expr {[llength $turned] == 0}] "macros upright (R0 or MY) [lrange $turned 0 4]"
verdict [expr {[llength $off_row] == 0}] "macros on the middle row [lrange $off_row 0 4]"
verdict [expr {[llength $no_keep_out] == 0}] "macro keep-outs of 1 um [lrange $no_keep_out 0 4]"
verdict [expr {[llength $no_channel] == 0}] "macro pins facing a channel of 10 um or more [lrange $no_channel 0 4]"

# check that no cell sits in a keep-out
# Macros are filed by micron of x, so each cell meets only its neighbours.
foreach macro $macros {
  set box [$macro getBBox]
  set keep_out [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
    [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
  for {set bin [expr {[lindex $keep_out 0] / $dbu - 2}]} {$bin <= [lindex $keep_out 2] / $dbu} {incr bin} {
    lappend keep_outs($bin) $keep_out
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set bin [expr {$x0 / $dbu}]
  if {![info exists keep_outs($bin)]} {
    continue
  }
  foreach keep_out $keep_outs($bin) {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# check the pin sides
# Records on the north edge in the west third, marks and spill words on the
# south edge in the east third, clock, reset and scan on the west edge.
set third [expr {([$die xMax] - [$die xMin]) / 3.0}]
set misplaced {}
set pin_count 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side none
  }
  switch -glob -- $name {
    rec_* {set ok [expr {$side eq "north" && $x <= [$die xMin] + $third}]}
    mark_* - spill_* {set ok [expr {$side eq "south" && $x >= [$die xMax] - $third}]}
    clk - rst_n - scan_* {set ok [expr {$side eq "west"}]}
    default {set ok 0}
  }
  incr pin_count
  if {!$ok} {
    lappend misplaced "$name ($side)"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides of $pin_count ports [lrange $misplaced 0 9]"

# check the signal layers
# The flow routes signals on M2 to M7, pins sit at M7 or below, and no
# signal wire of the DEF reaches M8 or M9.
set settings [read [open flow/place.tcl]]
set layers_ok [regexp {set_routing_layers -signal M(\d)-M(\d)} $settings -> lowest highest]
verdict [expr {$layers_ok && $highest <= 7}] "signal routing layers in the flow up to M[expr {$layers_ok ? $highest : {?}}]"
set high_pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] "$high_pins signal pins above M7"
set high_wires 0
set def_channel [open $def_file]
set in_nets 0
while {[gets $def_channel line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) M[89] } $line]} {
    incr high_wires
  }
}
close $def_channel
verdict [expr {$high_wires == 0}] "$high_wires signal wires on M8 or M9"

# check the scan cells
# Every flip-flop but the two of the reset synchronizer is a scan cell with
# its SE pin driven.
verdict [expr {[llength $plain_flops] == 2 && [llength [lsearch -all -regexp $plain_flops {\.sync_(first|second)\$}]] == 2}] \
  "[llength $scan_cells] scan cells, plain flip-flops: $plain_flops"
set open_enables 0
foreach inst $scan_cells {
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    incr open_enables
  }
}
verdict [expr {$open_enables == 0}] "$open_enables scan cells with an open SE"

# check the chains
# Follow each chain from scan_in through QN to SI links, over buffers and
# inverters, to scan_out. Every scan cell must be on exactly one chain.
# Return the scan cells and scan_out ports that a net reaches through
# buffers and inverters.
proc next_links {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [$term getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set linked 0
foreach inst $scan_cells {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr linked
  }
}
if {$linked == 0 && !$stitched_required} {
  puts "check_floorplan: not checked: the scan chains are not stitched yet"
} else {
  set on_chain [dict create]
  set chain_faults {}
  set lengths {}
  foreach term [$block getBTerms] {
    if {![string match scan_in* [$term getName]]} {
      continue
    }
    set length 0
    set links [expr {[$term getNet] eq "NULL" ? {} : [next_links [$term getNet]]}]
    while {1} {
      if {[llength $links] != 1} {
        lappend chain_faults "[$term getName] branches to [llength $links] links after $length cells"
        break
      }
      set link [lindex $links 0]
      if {[string match scan_out* $link]} {
        break
      }
      if {[dict exists $on_chain $link]} {
        lappend chain_faults "[$term getName] meets [$link getName] twice"
        break
      }
      dict set on_chain $link 1
      incr length
      set output [[$link findITerm QN] getNet]
      set links [expr {$output eq "NULL" ? {} : [next_links $output]}]
    }
    lappend lengths $length
  }
  verdict [expr {[llength $lengths] == 32 && [llength $chain_faults] == 0}] \
    "[llength $lengths] chains, [llength $chain_faults] faults [lrange $chain_faults 0 4]"
  verdict [expr {[dict size $on_chain] == [llength $scan_cells]}] \
    "[dict size $on_chain] of [llength $scan_cells] scan cells on the chains"
  if {[llength $lengths]} {
    puts "check_floorplan: chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  }
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
