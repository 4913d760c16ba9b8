# Minette-DUP floorplan

source flow/libraries.tcl
read_db $flow_dir/scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sort the macros by bank
# Each SRAM is found by its instance path: a pending bank's macro, or a
# group bank's groups and list macros. The numbers in the path (bank, then
# half where a bank holds two) order each kind, so the row keeps the same
# shape whatever PENDING_BANKS is.
proc order_key {inst} {
  set key ""
  foreach {match number} [regexp -all -inline {\[(\d+)\]} [string map {\\ ""} [$inst getName]]] {
    append key [format %04d $number]
  }
  return $key
}

proc by_key {insts} {
  set keyed [lmap inst $insts {list [order_key $inst] $inst}]
  return [lmap pair [lsort -index 0 $keyed] {lindex $pair 1}]
}

set cell_area 0.0
set macro_area 0.0
set pending_rams {}
set group_rams {}
set list_rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -glob -- [$master getName] {
    fakeram_256x128 {
      if {[string match *group* [$inst getName]]} {
        lappend group_rams $inst
      } else {
        lappend pending_rams $inst
      }
      set macro_area [expr {$macro_area + $area}]
    }
    fakeram7_256x32 {
      lappend list_rams $inst
      set macro_area [expr {$macro_area + $area}]
    }
    default {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
if {[llength $pending_rams] != 16 || [llength $group_rams] != 8 || [llength $list_rams] != 8} {
  error "floorplan: expected 16 pending, 8 group and 8 list macros, found\
    [llength $pending_rams], [llength $group_rams] and [llength $list_rams]"
}
set pending_rams [by_key $pending_rams]
set group_rams [by_key $group_rams]
set list_rams [by_key $list_rams]

# size the core
# The outline is fixed with the RTL freeze of commit 14aa975. It was sized
# then from that netlist: 58% starting utilization with the macros counted,
# five times as long as it is high, in whole rows and sites.
set row_height 0.270
set site_width 0.054
set core_rows 522
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {13050 * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]

# make the die
# A margin of 8 rows around the core carries the pins and the end of the
# power mesh.
set margin [expr {8 * $row_height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# macro row geometry
# Macros stand upright in mirrored pairs, the west one turned MY, so that
# the M4 pins of both face the channel between them. Where a pending bank
# holds two macros, the pair is that bank's. Backs of neighbouring
# pairs stand 1 um apart, so their keep-outs overlap, since no cell fits
# between two backs and no pin faces one. The 1 um that each gap gives up
# goes to the lane column, whose east edge overflowed the global route when
# the column was the 54 um that the cut netlist left it. The group side
# pairs its eight group macros and four list columns as G0 L01, G1 G2,
# L23 G3 and so on, which puts every list within 30 um of its bank's pins.
set macro_width 16.720
set list_width 8.360
set macro_height 84.000
set channel 12.0
set halo 1.0
set back $halo
set west_zone 16.0
set pair_width [expr {2 * $macro_width + $channel}]
set group_width [expr {8 * $macro_width + 4 * $list_width + 6 * $channel}]
set lane_width [expr {$core_width - $west_zone - 8 * $pair_width - $group_width - 16 * $back}]
puts [format "floorplan: lane column %.1f um wide" $lane_width]
if {$lane_width < 30.0} {
  error "floorplan: the lane column is only $lane_width um wide"
}
set macro_y [expr {$core_y0 + round(($core_height - $macro_height) / 2.0 / $row_height) * $row_height}]
# The upper list of a column stands 0.144 um (three M4 tracks) above the
# lower one. Abutting, the upper list's lowest pin (0.048 um above its
# edge) left a wire to it 0.048 um from the lower list's obstruction, which
# as wide metal asks 0.072 um on M4: the router could not clear that
# spacing at any of the four columns. The gap gives 0.192 um and keeps
# every pin on an M4 track.
set list_gap 0.144
set list_y [expr {$macro_y + $macro_height / 2.0 + $list_gap}]

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Place one mirrored pair from its west edge; return the next free x.
proc place_pair {west_insts west_width east_insts east_width x} {
  global channel back macro_y list_y
  foreach inst $west_insts y [list $macro_y $list_y] {
    if {$inst ne ""} {
      place_at $inst $x $y MY
    }
  }
  set east_x [expr {$x + $west_width + $channel}]
  foreach inst $east_insts y [list $macro_y $list_y] {
    if {$inst ne ""} {
      place_at $inst $east_x $y R0
    }
  }
  return [expr {$east_x + $east_width + $back}]
}

# place the western half of the pending macros
set x [expr {$core_x0 + $west_zone}]
foreach {west east} [lrange $pending_rams 0 7] {
  set x [place_pair $west $macro_width $east $macro_width $x]
}

# leave the lane column
set lane_x0 [expr {$x + $back}]
set lane_x1 [expr {$lane_x0 + $lane_width}]
set x [expr {$lane_x1 + $back}]

# place the eastern half of the pending macros
foreach {west east} [lrange $pending_rams 8 15] {
  set x [place_pair $west $macro_width $east $macro_width $x]
}

# place group banks and their lists
# A list column holds two neighbouring lists, the lower-numbered on top.
foreach {g0 g1 g2 g3} $group_rams {l0 l1 l2 l3} $list_rams {
  set x [place_pair $g0 $macro_width [list $l1 $l0] $list_width $x]
  set x [place_pair $g1 $macro_width $g2 $macro_width $x]
  set x [place_pair [list $l3 $l2] $list_width $g3 $macro_width $x]
}

# keep rows and cells off the macros
# An instance's halo box holds the keep-out widths, not coordinates.
set keep [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $keep $keep $keep $keep
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# keep the reset synchronizer beside its pin
# Its module's registers go into a region at the west end of the strip, at
# the height of rst_n, so that the bounded reset path stays short.
set middle [expr {($core_y1 + $margin) / 2.0}]
set prefix ""
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.sync_first\$} [string map {\\ ""} [$inst getName]] -> prefix]} {
    break
  }
}
if {$prefix eq ""} {
  error "floorplan: no reset synchronizer found"
}
set region [odb::dbRegion_create $block reset_synchronizer]
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round(($middle - 6.0) * $dbu)}] \
  [expr {round(($core_x0 + $west_zone - 2.0 * $halo) * $dbu)}] [expr {round(($middle + 6.0) * $dbu)}]
set members [odb::dbGroup_create $region reset_synchronizer]
foreach inst [$block getInsts] {
  if {[string first "$prefix." [string map {\\ ""} [$inst getName]]] == 0} {
    $members addInst $inst
  }
}
puts "floorplan: [llength [$members getInsts]] cells of $prefix in the west region"

# pins
# Records enter on the north edge over the last 100 um of the west third,
# on M5 and M7, which reaches over the last pending banks of the west half.
# Packed into 54 um, their 774 input buffers crowded the north band above
# the lane column, which overflowed the global route there and left the
# ECO's routes no room. Marks and spill words leave on the south edge in the
# east third. Clock, reset and scan enter on the west edge, with the clock in
# the middle, where its trunk starts.
proc port_names {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return $names
}

set third [expr {($core_x1 + $margin) / 3.0}]
set record_x1 [expr {min($third, $lane_x1)}]
set record_x0 [expr {min($lane_x0, $record_x1 - 100.0)}]
set_io_pin_constraint -pin_names [port_names {rec_*}] -region top:$record_x0-$record_x1
set_io_pin_constraint -pin_names [port_names {mark_* spill_*}] -region bottom:[expr {2.0 * $third}]-$core_x1
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_en}] \
  -region left:[expr {$middle - 5.0}]-[expr {$middle + 5.0}]
set_io_pin_constraint -pin_names [port_names {scan_in* scan_out*}] -region left:$core_y0-$core_y1
place_pins -hor_layers M4 -ver_layers {M5 M7} -corner_avoidance 2.0

# report the outline
set util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}] $core_width $core_height $util]
puts [format "floorplan: lane column from x %.2f to %.2f um" $lane_x0 $lane_x1]

write_db $flow_dir/floorplan.odb
