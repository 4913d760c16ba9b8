# Minette-DUP timing ECO

source flow/libraries.tcl
read_db $flow_dir/detail.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $report_dir/eco_wns_before.txt
report_worst_slack -min -digits 1 > $report_dir/eco_hold_before.txt
report_tns -max -digits 1 > $report_dir/eco_tns_before.txt
puts "eco: before, [read [open $report_dir/eco_wns_before.txt]] [read [open $report_dir/eco_hold_before.txt]]"

# note every cell's place and master
# Cells that the repair adds, resizes or moves are found against this list
# afterwards, and only their nets are routed again.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# hold the standing cells in place
# Locked cells stay where they are through legalization, so only the new
# and resized cells look for room.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# repair on the extracted wires
global_route -start_incremental -allow_congestion
repair_timing -setup -max_passes 3
repair_timing -hold -hold_margin 2
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# rip up the nets whose pins changed
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"

# route the changes
global_route -end_incremental -allow_congestion
set_routing_layers -signal M2-M7
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# fill the rows again
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# save the patched design
write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/eco.v

# report timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $report_dir/eco_wns.txt
report_tns -max -digits 1 > $report_dir/eco_tns.txt
report_worst_slack -min -digits 1 > $report_dir/eco_hold.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -digits 1 > $report_dir/eco_setup_$corner.txt
  report_checks -path_delay min -corner $corner -format end -digits 1 > $report_dir/eco_hold_$corner.txt
}
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set violations [regexp -all {violation type} [read [open $report_dir/eco_drc.rpt]]]
}
puts "eco: after, [read [open $report_dir/eco_wns.txt]] [read [open $report_dir/eco_hold.txt]], $violations router violations"

# merge the layout
# The technology file is made for the DEF's own folder, because its LEF
# paths are read from there.
set lyt $flow_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt --output $lyt \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef \
  --reference-dir [file normalize $flow_dir]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=minette_dup -rd in_def=[file normalize $flow_dir/eco.def] \
  -rd "in_files=$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= -rd layer_map= -rd out_file=[file normalize $flow_dir/eco.gds] -rd tech_file=$lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "eco: wrote $flow_dir/eco.gds"
