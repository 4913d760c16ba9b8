# Minette-DUP detailed route

source flow/libraries.tcl
read_db $flow_dir/route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set report_dir $flow_dir/reports
file mkdir $report_dir

# hold detailed routing to a closed global route
# Detailed routing runs on a global route without overflow and with setup no
# worse than 5% of the period, since any later change to the netlist would
# throw it away. A miss that signoff/pending lists (minette_dup:routing for
# overflow, minette_dup:slack for setup) lets the route through, so that the
# flow still reaches the GDS and sign-off while the miss stays open.
set listed {}
foreach line [split [read [open signoff/pending]] \n] {
  if {[regexp {^(\S+)} $line -> key] && ![string match "#*" $key]} {
    lappend listed $key
  }
}
set overflow [lindex [read [open $report_dir/route_overflow.txt]] 1]
estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
if {$overflow != 0} {
  if {"minette_dup:routing" ni $listed} {
    error "detail: the global route has $overflow gcells over capacity"
  }
  puts "detail: routed although the global route has $overflow gcells over capacity (listed)"
}
if {$setup_slack < -45.0} {
  if {"minette_dup:slack" ni $listed} {
    error [format "detail: setup slack %.1f ps at global route is worse than -45 ps" $setup_slack]
  }
  puts [format "detail: routed although setup slack is %.1f ps at global route (listed)" $setup_slack]
}
puts [format "detail: global route overflow %s, setup slack %.1f ps" $overflow $setup_slack]

# route in detail
set_routing_layers -signal M2-M7
detailed_route -output_drc $report_dir/detail_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations 0
if {[file exists $report_dir/detail_drc.rpt]} {
  set violations [regexp -all {violation type} [read [open $report_dir/detail_drc.rpt]]]
}
set report [open $report_dir/detail_violations.txt w]
puts $report "violations $violations"
close $report
puts "detail: $violations router violations"
check_antennas -report_file $report_dir/detail_antennas.txt

# fill the rows
# Gaps beside SLVT cells take SLVT fill, since the placer keeps each
# threshold's implant whole.
write_db $flow_dir/detail_unfilled.odb
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# count unrouted nets and open supply pins
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
set report [open $report_dir/detail_checks.txt w]
puts $report "unrouted $unrouted"
puts $report "open_supply $open_supply"
close $report
puts "detail: $unrouted unrouted nets, $open_supply open supply pins"

# save the routed design
write_db $flow_dir/detail.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/final.v

# report timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $report_dir/detail_wns.txt
report_tns -max -digits 1 > $report_dir/detail_tns.txt
report_worst_slack -min -digits 1 > $report_dir/detail_hold.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -digits 1 > $report_dir/detail_setup_$corner.txt
  report_checks -path_delay min -corner $corner -format end -digits 1 > $report_dir/detail_hold_$corner.txt
}

# merge the layout
# Make the KLayout technology file for the DEF's own folder, because its
# LEF paths are read from there, and a LEF that is not found costs the
# vias with only a warning.
set lyt $flow_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt --output $lyt \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef \
  --reference-dir [file normalize $flow_dir]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=minette_dup -rd in_def=[file normalize $flow_dir/final.def] \
  -rd "in_files=$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= -rd layer_map= -rd out_file=[file normalize $flow_dir/final.gds] -rd tech_file=$lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "detail: wrote $flow_dir/final.gds"
