# Minette-DUP scan chain stitching

# Stitch the scan cells into 32 chains of equal length. Before the clock
# tree exists the chains follow location only. Once it is built they are
# stitched again by clock leaf, with the latest leaves first in each area,
# so that a link rarely runs from an early clock into a later one and needs
# no hold buffer. SDFH has only QN, so every link inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 32
set by_clock [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# collect scan cells
set scan_cells {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_cells [list $inst $x $y]
  }
}
set per_chain [expr {double([llength $scan_cells]) / $chain_count}]

# Order the ports of one kind by height on the west edge.
proc ports_by_height {pattern} {
  set ports {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      set box [$term getBBox]
      lappend ports [list $term [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]
}
set scan_inputs [ports_by_height {scan_in*}]
set scan_outputs [ports_by_height {scan_out*}]

# Return the net on a pin, made anew if the pin has none.
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set name "scan_[$inst getId]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Return the buffer or inverter that drives a net, or nothing.
proc repeater_driving {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
    return $inst
  }
  return ""
}

# Return the port buffer on a port's net, or nothing.
proc port_buffer {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Cut a list of cells into 32 slices of equal count, in its own order, and
# each slice into halves. Return the slices.
proc slices_of {cells} {
  global chain_count per_chain
  set slices {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last [expr {round(($chain + 1) * $per_chain) - 1}]
    set slice [lrange $cells $first $last]
    set half [expr {[llength $slice] / 2}]
    lappend slices [list [lrange $slice $half end] [lrange $slice 0 [expr {$half - 1}]]]
  }
  return $slices
}

if {!$by_clock} {
  # order by location
  # The cells are sorted by height and cut into slices. Each chain runs east
  # through the upper half of its slice and back west through the lower
  # half, so both of its ends lie near the scan pins.
  set chains {}
  foreach slice [slices_of [lsort -integer -index 2 $scan_cells]] {
    lassign $slice upper lower
    set outward [lsort -integer -index 1 $upper]
    set homeward [lsort -integer -decreasing -index 1 $lower]
    lappend chains [lmap cell [concat $outward $homeward] {lindex $cell 0}]
  }
} else {
  # order by clock leaf
  # A link between two leaves pays the derates on the branches that the
  # leaves do not share, and fails hold unless the first leaf is the later
  # one. The cells of each leaf therefore stay together. The slices are cut
  # from the cells sorted by the height of their leaf's centre, and each
  # half slice is walked leaf by leaf, by the leaves' centres, east and
  # back west. Where leaves stand within 20 um of each other the latest
  # comes first. clock_latency (ps at the slow corner, by instance) comes
  # from the tree stage.
  set leaves [dict create]
  foreach cell $scan_cells {
    dict lappend leaves [[[[lindex $cell 0] findITerm CLK] getNet] getName] $cell
  }
  set keyed {}
  dict for {leaf cells} $leaves {
    set x 0.0
    set y 0.0
    set latency 0.0
    foreach cell $cells {
      lassign $cell inst cell_x cell_y
      set x [expr {$x + double($cell_x) / [llength $cells]}]
      set y [expr {$y + double($cell_y) / [llength $cells]}]
      if {[dict exists $clock_latency $inst]} {
        set latency [expr {$latency + [dict get $clock_latency $inst] / [llength $cells]}]
      }
    }
    foreach cell $cells {
      lappend keyed [list {*}$cell $leaf $x $y $latency [expr {int($x / (20 * $dbu))}]]
    }
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -index 3 $keyed]
  set keyed [lsort -real -index 5 $keyed]
  set chains {}
  foreach slice [slices_of $keyed] {
    set order {}
    foreach half $slice direction {increasing decreasing} {
      set half [lsort -integer -$direction -index 1 $half]
      set half [lsort -index 3 $half]
      set half [lsort -real -decreasing -index 6 $half]
      set half [lsort -integer -$direction -index 7 $half]
      lappend order {*}[lmap cell $half {lindex $cell 0}]
    }
    lappend chains $order
  }

  # unlink the chains stitched at placement
  # The chain ends keep their port buffers. Repeaters that only carried the
  # old links are collected here and removed once the new links stand.
  set stale_repeaters {}
  set heads {}
  foreach term $scan_inputs {
    set buffer [port_buffer $term]
    lappend heads [expr {$buffer eq "" ? [$term getNet] : [[$buffer findITerm Y] getNet]}]
  }
  foreach cell $scan_cells {
    set si [[lindex $cell 0] findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} {
      continue
    }
    $si disconnect
    set repeater [repeater_driving $net]
    while {$repeater ne ""} {
      lappend stale_repeaters $repeater
      set input_net [[lindex [lmap iterm [$repeater getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      if {$input_net eq "NULL" || $input_net in $heads} {
        break
      }
      set repeater [repeater_driving $input_net]
    }
  }
}

# link scan_in, the cells and scan_out
set constant_nets {}
set tails {}
foreach order $chains input_term $scan_inputs output_term $scan_outputs {
  set input_net [$input_term getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block [$input_term getName]]
    $input_term connect $input_net
  }
  set buffer [port_buffer $input_term]
  set previous [expr {$buffer eq "" ? $input_net : [[$buffer findITerm Y] getNet]}]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  # Drive scan_out through its port buffer where there is one.
  set output_net [$output_term getNet]
  set driver [$output_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    lappend constant_nets $old_net
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$by_clock} {
      set repeater [repeater_driving $old_net]
      while {$repeater ne "" && [[$repeater findITerm A] getNet] ne "NULL"} {
        lappend stale_repeaters $repeater
        set repeater [repeater_driving [[$repeater findITerm A] getNet]]
      }
    }
  } else {
    lappend constant_nets $output_net
    $output_term disconnect
    $output_term connect $previous
  }
}

# remove the tie cells and buffers left without a load
# These fed scan_out in the netlist, or carried the links of the first
# stitch. Candidates are kept by name, since removing one cell can remove
# another candidate's net.
set candidates {}
foreach net $constant_nets {
  if {$net ne "NULL"} {
    lappend candidates [list net [$net getName]]
  }
}
if {$by_clock} {
  foreach inst $stale_repeaters {
    lappend candidates [list inst [$inst getName]]
  }
}
set candidates [lsort -unique $candidates]
set removed 0
while {[llength $candidates]} {
  set next_candidates {}
  foreach candidate $candidates {
    lassign $candidate kind name
    if {$kind eq "net"} {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        continue
      }
      set inst [[lindex [$net getITerms] 0] getInst]
    } else {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
    }
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set loaded 0
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$net getName]
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $net
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set loaded 1
        }
      }
    }
    if {$loaded} {
      continue
    }
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach name $inputs {
      lappend next_candidates [list net $name]
    }
  }
  set candidates [lsort -unique $next_candidates]
}
set lengths [lmap order $chains {llength $order}]
puts [format "stitch: %d scan cells in %d chains of %d to %d, %s, %d cells removed" [llength $scan_cells] \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  [expr {$by_clock ? "by clock leaf" : "by location"}] $removed]
