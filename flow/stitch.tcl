# Minette-DUP scan chain stitching

# Stitch the scan cells into 32 chains by location. The cells are sorted by
# height and cut into 32 slices of equal count. Each chain runs east through
# the upper half of its slice and back west through the lower half, so both
# of its ends lie near the scan pins on the west edge. SDFH has only QN, so
# every link inverts the shifted data.
set block [ord::get_db_block]
set chain_count 32

# collect scan cells
set scan_cells {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_cells [list $inst $x $y]
  }
}
set scan_cells [lsort -integer -index 2 $scan_cells]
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
set constant_nets {}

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

for {set chain 0} {$chain < $chain_count} {incr chain} {
  # order one slice
  set first [expr {round($chain * $per_chain)}]
  set last [expr {round(($chain + 1) * $per_chain) - 1}]
  set slice [lrange $scan_cells $first $last]
  set half [expr {[llength $slice] / 2}]
  set outward [lsort -integer -index 1 [lrange $slice $half end]]
  set homeward [lsort -integer -decreasing -index 1 [lrange $slice 0 [expr {$half - 1}]]]
  set order [lmap cell [concat $outward $homeward] {lindex $cell 0}]

  # link scan_in, the cells and scan_out
  set input_term [lindex $scan_inputs $chain]
  set input_net [$input_term getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block [$input_term getName]]
    $input_term connect $input_net
  }
  set previous $input_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  # Drive scan_out through its port buffer where the netlist has one.
  set output_net [[lindex $scan_outputs $chain] getNet]
  set driver [$output_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    lappend constant_nets [$buffer_input getNet]
    $buffer_input connect $previous
  } else {
    set term [lindex $scan_outputs $chain]
    lappend constant_nets $output_net
    $term disconnect
    $term connect $previous
  }
}

# remove the tie cells and buffers that fed scan_out
set constant_nets [lsort -unique $constant_nets]
set visited {}
while {[llength $constant_nets]} {
  set net [lindex $constant_nets 0]
  set constant_nets [lrange $constant_nets 1 end]
  if {$net eq "NULL" || $net in $visited} {
    continue
  }
  lappend visited $net
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  set master [[$driver getMaster] getName]
  if {![string match TIE* $master] && ![string match BUF* $master]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend constant_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts [format "stitch: %d scan cells in %d chains of %d to %d" [llength $scan_cells] $chain_count \
  [expr {int($per_chain)}] [expr {int(ceil($per_chain))}]]
