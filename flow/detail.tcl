# Minette-DUP detailed route

source flow/libraries.tcl
read_db $flow_dir/route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set report_dir $flow_dir/reports
file mkdir $report_dir

# hold detailed routing to a closed global route
# Detailed routing runs only on a global route without overflow and with
# setup no worse than 5% of the period, since any later change to the
# netlist would throw it away. DETAIL_FIRST_PASS=1 lets a first pass through
# to the GDS and sign-off anyway. Its run record must say so, and CI never
# sets it.
set first_pass [expr {[info exists ::env(DETAIL_FIRST_PASS)] && $::env(DETAIL_FIRST_PASS) eq "1"}]
set overflow [lindex [read [open $report_dir/route_overflow.txt]] 1]
estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
set refusals {}
if {$overflow != 0} {
  lappend refusals "the global route has $overflow gcells over capacity"
}
if {$setup_slack < -45.0} {
  lappend refusals [format "setup slack %.1f ps at global route is worse than -45 ps" $setup_slack]
}
foreach refusal $refusals {
  if {!$first_pass} {
    error "detail: $refusal"
  }
  puts "detail: first pass, routed although $refusal"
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
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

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
