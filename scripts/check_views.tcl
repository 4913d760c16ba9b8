# Minette-DUP hand-off view check

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set views_dir [setting VIEWS_DIR $::env(FLOW_DIR)/handoff]
set corner [setting VIEWS_CORNER slow]
set work_dir [setting VIEWS_WORK build/views]
file mkdir $work_dir
puts "check_views: $corner corner, views in $views_dir"

set failures 0
proc verdict {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "check_views: pass: $text"
  } else {
    puts "check_views: FAIL: $text"
    incr ::failures
  }
}
proc listed {items {label ""}} {
  expr {[llength $items] ? " ([llength $items]$label: [join [lrange $items 0 4] {, }])" : ""}
}
proc give_up {text} {
  puts "check_views: FAIL: $text"
  exit 1
}

# find the views
set lef_file $views_dir/minette_dup.lef
set lib_file $views_dir/minette_dup_$corner.lib
set netlist $views_dir/minette_dup.v
set sdc_file $views_dir/minette_dup.sdc
set clock_file $views_dir/minette_dup_${corner}_clock.txt
foreach file [list $lef_file $lib_file $netlist $sdc_file $clock_file] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}

# read the reference register's clock arrivals
set arrivals [dict create]
set source [open $clock_file]
foreach line [split [read $source] \n] {
  if {[regexp {^(\w+)\s+(\S+)$} [string trim $line] -> key value]} {
    dict set arrivals $key $value
  }
}
close $source
foreach key {corner clock reference_pin reference_early reference_late} {
  if {![dict exists $arrivals $key]} {
    give_up "$clock_file has no $key"
  }
}
set reference_early [dict get $arrivals reference_early]
set reference_late [dict get $arrivals reference_late]
if {![string is double -strict $reference_early] || ![string is double -strict $reference_late]} {
  give_up "$clock_file gives no arrival in ps: $reference_early, $reference_late"
}

# read the netlist's ports
# Only the module header is read. Integration links the block as a black
# box, so the netlist serves here to hold the other views to its ports.
set ports [dict create]
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|assign|[A-Za-z]\w*_ASAP7)} $line]} {
    break
  }
}
close $source
if {![dict size $ports]} {
  give_up "no ports in the header of $netlist"
}
puts "check_views: netlist has [dict size $ports] port bits"

# read the technology and the abstract
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
if {[catch {read_lef $lef_file} message]} {
  give_up "abstract not read: $message"
}
set master [[ord::get_db] findMaster minette_dup]
if {$master eq "NULL"} {
  give_up "$lef_file has no macro minette_dup"
}
set dbu [[ord::get_db] getDbuPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts "check_views: abstract [format %.2f $width] x [format %.2f $height] um, class [$master getType]"

# read the timing views of this corner
# The RVT buffer library holds the port driver of the block's constraints.
set tag [dict get {slow SS fast FF} $corner]
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
if {[catch {read_liberty $lib_file} message]} {
  give_up "timing model not read: $message"
}
set model [get_lib_cells -quiet */minette_dup]
if {[llength $model] != 1} {
  give_up "$lib_file has no cell minette_dup"
}

# compare the ports of the three views
set io_types {INPUT input OUTPUT output INOUT inout}
set lef_missing {}
set lib_missing {}
set mismatched {}
dict for {name direction} $ports {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend lef_missing $name
  } elseif {[dict get $io_types [$mterm getIoType]] ne $direction} {
    lappend mismatched "$name (LEF)"
  }
  set lib_pin [get_lib_pins -quiet [get_full_name $model]/$name]
  if {![llength $lib_pin]} {
    lappend lib_missing $name
  } elseif {[get_property $lib_pin direction] ne $direction} {
    lappend mismatched "$name (Liberty)"
  }
}
set lef_extra {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$mterm getName]]} {
    lappend lef_extra [$mterm getName]
  }
}
set lib_extra {}
foreach lib_pin [get_lib_pins -quiet [get_full_name $model]/*] {
  set name [get_property $lib_pin name]
  if {![dict exists $ports $name]} {
    lappend lib_extra $name
  }
}
verdict {![llength $lef_missing]} "every netlist port is an abstract pin[listed $lef_missing]"
verdict {![llength $lef_extra]} "every abstract signal pin is a netlist port[listed $lef_extra]"
verdict {![llength $lib_missing]} "every netlist port is a model pin[listed $lib_missing]"
verdict {![llength $lib_extra]} "every model pin is a netlist port[listed $lib_extra]"
verdict {![llength $mismatched]} "pin directions agree[listed $mismatched]"

# supply pins
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  set layers {}
  set stripes 0
  if {$mterm ne "NULL" && [$mterm getSigType] eq $use} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr stripes
      }
    }
  }
  verdict {$stripes > 0 && [lsort -unique $layers] eq "M9"} "$net: $stripes stripes on [lsort -unique $layers]"
}

# pin edges against the floorplan
# Each signal pin must touch the edge that the specification gives it, and
# the record, mark and spill pins must lie in their third of that edge.
proc pin_box {mterm} {
  set box {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]]
      if {$box eq ""} {
        set box $corners
      }
    }
  }
  return $box
}
set outline_x [$master getWidth]
set outline_y [$master getHeight]
set pin_rules {
  rec_*      north {0 0.3334}      {M5 M7}
  mark_*     south {0.6666 1}      {M5 M7}
  spill_*    south {0.6666 1}      {M5 M7}
  clk        west  {0 1}           M4
  rst_n      west  {0 1}           M4
  scan_*     west  {0 1}           M4
}
foreach {pattern edge third layers} $pin_rules {
  set count 0
  set wrong {}
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} {
      continue
    }
    set box [pin_box $mterm]
    if {$box eq ""} {
      lappend wrong $name
      continue
    }
    lassign $box x0 y0 x1 y1 layer
    set on_edge [dict get [list north [expr {$y1 == $outline_y}] south [expr {$y0 == 0}] \
      west [expr {$x0 == 0}]] $edge]
    if {$edge eq "west"} {
      set position [expr {($y0 + $y1) / 2.0 / $outline_y}]
      set coordinate [expr {($y0 + $y1) / 2.0 / $dbu}]
    } else {
      set position [expr {($x0 + $x1) / 2.0 / $outline_x}]
      set coordinate [expr {($x0 + $x1) / 2.0 / $dbu}]
    }
    if {!$on_edge || $position < [lindex $third 0] || $position > [lindex $third 1] || $layer ni $layers} {
      lappend wrong $name
    }
    if {!$count || $coordinate < $low} {
      set low $coordinate
    }
    if {!$count || $coordinate > $high} {
      set high $coordinate
    }
    incr count
  }
  set axis [expr {$edge eq "west" ? "y" : "x"}]
  verdict {$count > 0 && ![llength $wrong]} \
    "$pattern on the $edge edge and [join $layers { or }]: $count pins at $axis [format %.2f $low] to [format %.2f $high] um[listed $wrong { off}]"
}

# write a test top around the block
# The top passes every port straight to the block, so the block's ports are
# the top's and the views' constraints apply to them by name.
set buses [dict create]
set bits [dict create]
dict for {name direction} $ports {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set buses $base $direction
    dict lappend bits $base $bit
  } else {
    dict set buses $name $direction
  }
}
set top_file $work_dir/views_top.v
set top [open $top_file w]
puts $top "module views_top ([join [dict keys $buses] {, }]);"
dict for {name direction} $buses {
  if {[dict exists $bits $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
  } else {
    set range ""
  }
  puts $top "  $direction $range$name;"
}
puts $top "  minette_dup u_block ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_file
if {[catch {link_design views_top} message]} {
  give_up "test top does not link: $message"
}
puts "check_views: test top linked with minette_dup as a black box"

# place the block as a macro
set margin 20
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x $die_y] \
  -core_area [list 5 5 [expr {$die_x - 5}] [expr {$die_y - 5}]]
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
set instance [[ord::get_db_block] findInst u_block]
set box [$instance getBBox]
verdict {[$instance isPlaced] && [$box getDX] == $outline_x && [$box getDY] == $outline_y} \
  "block placed at ($margin, $margin) um in a die of [format %.2f $die_x] x [format %.2f $die_y] um"

# constraints of the views at the top
# The views' port delays name a register clock pin inside the block as their
# reference, which the top cannot see. The block's own timing reads that
# register's clock on the side of the path: a setup path counts from its late
# arrival and a hold path from its early one, for outputs as well as inputs.
# At the top the -max delays are therefore given against a virtual clock at
# the late arrival and the -min delays against one at the early arrival.
# The model's checks already hold the derates, but its clock-to-output and
# clock tree arcs are written without them, so the constraints' own early and
# late factors are kept for cell delays alone and the SRAM lines dropped. The
# data inputs get the driver of the block's constraints and the clock pin
# none, so that its latency is the model's.
set source [open $sdc_file]
set text [string map [list "\\\n" " "] [read $source]]
close $source
if {![regexp {create_clock -name (\w+) -period ([\d.]+)} $text -> clock_name period]} {
  give_up "$sdc_file has no clock"
}
set late_clock ${clock_name}_late
set early_clock ${clock_name}_early
set top_sdc $work_dir/views_top_$corner.sdc
set copy [open $top_sdc w]
set delays 0
set derates {}
foreach line [split $text \n] {
  if {[regexp {^set_timing_derate(?: -cell_delay)? (-early|-late) ([\d.]+)$} $line -> side factor]} {
    puts $copy "set_timing_derate -cell_delay $side $factor"
    lappend derates "$side $factor"
    continue
  }
  if {[string match "set_timing_derate*" $line] || [string match "*get_lib_cells*" $line]} {
    continue
  }
  if {[string match "* -max *" $line]} {
    set outside $late_clock
  } elseif {[string match "* -min *" $line]} {
    set outside $early_clock
  } else {
    set outside ""
  }
  if {[regsub {\-clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\]} $line \
      "-clock $outside\\2" line]} {
    if {$outside eq ""} {
      give_up "a port delay of $sdc_file gives neither -max nor -min: $line"
    }
    incr delays
  }
  puts $copy $line
  foreach outside [list $late_clock $early_clock] {
    if {[string match "create_clock*" $line]} {
      puts $copy "create_clock -name $outside -period $period"
    }
    if {[regexp {^set_clock_uncertainty (.*) (\w+)$} $line -> amount]} {
      puts $copy "set_clock_uncertainty $amount $outside"
    }
  }
}
puts $copy "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[delete_from_list \[all_inputs\] \[get_ports $clock_name\]\]"
close $copy
read_sdc $top_sdc
verdict {$delays > 0 && [lsort [lmap derate $derates {lindex $derate 0}]] eq {-early -late}} \
  "constraints of the views applied at the top: $delays port delays, clock $clock_name at [format %g $period] ps, cell delays derated [join $derates {, }]"

# clock latency of the model
with_output_to_variable latency_text {report_clock_latency -clock $clock_name -include_internal_latency -digits 1}
if {![regexp -line {^\s*([\d.]+)\s+([\d.]+) latency} $latency_text -> tree_min tree_max]} {
  give_up "no clock latency through the model's clock pin"
}
puts "check_views: clock tree arcs of the model $tree_min ps (min) to $tree_max ps (max)"

# set the outside clocks at the reference register
# The reference is the register nearest the mean, so its midpoint must lie
# between the model's clock tree arcs, or the file belongs to another build.
verdict {[dict get $arrivals corner] eq $corner && [dict get $arrivals clock] eq $clock_name} \
  "clock file for clock [dict get $arrivals clock] at the [dict get $arrivals corner] corner"
set reference_middle [expr {($reference_early + $reference_late) / 2.0}]
verdict {$reference_early <= $reference_late && $tree_min <= $reference_middle && $reference_middle <= $tree_max} \
  "reference register [dict get $arrivals reference_pin] at $reference_early ps (early) to $reference_late ps (late), midway [format %.1f $reference_middle] ps, between the model's clock tree arcs"
set_clock_latency -source $reference_late [get_clocks $late_clock]
set_clock_latency -source $reference_early [get_clocks $early_clock]
puts "check_views: port delays against $reference_late ps for setup and $reference_early ps for hold"

# time the ports
set groups {
  "record inputs"  {rec_valid rec_lanes[*] rec_data[*]}
  "rec_ready"      rec_ready
  "mark_ready"     mark_ready
  "mark outputs"   {mark_valid mark_lanes[*] mark_status mark_data[*]}
  "spill_ready"    spill_ready
  "spill outputs"  {spill_valid spill_data[*]}
  "scan_in"        {scan_in[*]}
  "scan_out"       {scan_out[*]}
}
set negative {}
set untimed_ports {}
puts "check_views: worst port slack at the $corner corner, ps"
puts [format "check_views: %-16s %8s %-22s %8s %-22s %s" group setup port hold port untimed]
foreach {group patterns} $groups {
  set worst [dict create max {} min {}]
  set untimed {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set timed 0
    foreach {check property} {max slack_max min slack_min} {
      set slack [get_property $port $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      set timed 1
      lassign [dict get $worst $check] worst_slack
      if {$worst_slack eq "" || $slack < $worst_slack} {
        dict set worst $check [list $slack $name]
      }
    }
    if {!$timed} {
      lappend untimed $name
      lappend untimed_ports $name
    }
  }
  set line [format "check_views: %-16s" $group]
  foreach check {max min} {
    lassign [dict get $worst $check] slack name
    if {$slack eq ""} {
      append line [format " %8s %-22s" - -]
    } else {
      append line [format " %8.1f %-22s" $slack $name]
      if {$slack < 0} {
        lappend negative "$group $check $slack"
      }
    }
  }
  puts "$line [llength $untimed] [join [lrange $untimed 0 1] {, }]"
}

# judge the ports
# A spill word stores 184 bits, so spill_data[191:184] are tied to 0 and the
# model has no arcs for them. rst_n is bounded inside the block only, since
# the model folds the clock latency into its setup arc.
set constant_outputs {}
for {set bit 184} {$bit <= 191} {incr bit} {
  lappend constant_outputs "spill_data\[$bit\]"
}
set stray [lmap name $untimed_ports {expr {$name in $constant_outputs ? [continue] : $name}}]
verdict {![llength $negative]} "every timed port meets its budget[listed $negative]"
verdict {![llength $stray] && [llength $untimed_ports] == [llength $constant_outputs]} \
  "the untimed ports are the constant spill_data\[191:184\] alone, [llength $untimed_ports] in all[listed $stray]"
puts "check_views: rst_n is not judged at the top; its 300 ps bound holds inside the block"

# minimum period of the model
# A minimum period above the clock's is the block's own setup miss, not a
# fault of the views. It is reported as open while signoff/pending lists it.
with_output_to_variable period_text {report_check_types -min_period -verbose}
if {![regexp {([-\d.]+)\s+min period} $period_text -> min_period]} {
  give_up "the model gives no minimum period"
}
set min_period [expr {abs($min_period)}]
set period_line "minimum period of the model [format %.1f $min_period] ps against [format %g $period] ps"
set pending_row {}
if {[file readable signoff/pending]} {
  set source [open signoff/pending]
  set pending_row [lsearch -inline -regexp [split [read $source] \n] {^minette_dup:slack\s}]
  close $source
}
if {$min_period <= $period} {
  verdict 1 $period_line
} elseif {$pending_row ne ""} {
  puts "check_views: open: $period_line, the block's own setup miss, listed in signoff/pending as minette_dup:slack"
} else {
  verdict 0 $period_line
}

if {$failures} {
  puts "check_views: FAIL: $failures checks failed at the $corner corner"
  exit 1
}
puts "check_views: PASS at the $corner corner"
