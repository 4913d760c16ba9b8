# Minette-DUP hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
set corner $::env(CORNER)
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

# technology and cell views
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x32.lef

# timing views of this corner alone
# Each corner gets a session of its own. With both corners loaded, the fast
# model takes some of its figures from the slow corner, which would hide
# hold misses at the top.
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
set lib_dir $platform/lib/NLDM
read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
foreach set_name {INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT INVBUF_SLVT SIMPLE_SLVT AO_SLVT OA_SLVT INVBUF_RVT} {
  set stamp [expr {[string match INVBUF* $set_name] ? "220122" : "211120"}]
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_${set_name}_${tag}_nldm_${stamp}.lib.gz
}
read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib

# routed design
set database $flow_dir/eco.odb
if {[info exists ::env(HANDOFF_DB)]} {
  set database $::env(HANDOFF_DB)
}
read_db $database
set block [ord::get_db_block]
puts "handoff: $corner corner from $database"

# constraints without input drivers
# A timing model can fold the SDC's input drivers into its arcs, and the
# top's own drivers would then count twice. The views are therefore written
# from a copy of the functional SDC without its set_driving_cell lines.
set model_sdc $flow_dir/handoff_$corner.sdc
set source [open constraints/func.sdc]
set copy [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
source $platform/setRC.tcl

# extract the wires
# A database that has only global routes gets their estimate, so that the
# views can be tried before detailed routing. The log says which was used.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $handoff_dir/minette_dup_$corner.spef
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "handoff: extracted parasitics in $spef"
} else {
  estimate_parasitics -global_routing -spef_file $spef
  puts "handoff: no detailed wires, global-route estimate in $spef"
}
read_spef -corner $corner $spef

# read the constraints on the wires
# Their port budgets count from a reference register picked by its clock
# arrival at this corner, so they follow the parasitics.
set ::clock_tree_built 1
read_sdc $model_sdc

# report slack at this corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# write the reference register's clock arrivals
# The port budgets count from the register that the constraints picked at
# this corner, from its late arrival on setup paths and its early one on
# hold paths, at inputs and outputs alike. The top needs both figures to
# time the ports as sign-off times the block.
set read_sdc_file $flow_dir/handoff_${corner}_read.sdc
write_sdc -no_timestamp $read_sdc_file
set source [open $read_sdc_file]
set sdc_text [read $source]
close $source
if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $sdc_text -> reference]} {
  error "handoff: the constraints name no reference register"
}
with_output_to_variable arrival_text {report_arrival -digits 3 [get_pins $reference]}
if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $arrival_text -> early late]} {
  error "handoff: no rising clock arrival at $reference"
}
set mean [mean_clock_arrival clk]
set clock_file $handoff_dir/minette_dup_${corner}_clock.txt
set clock_out [open $clock_file w]
puts $clock_out "# clock arrivals at the $corner corner in ps, from the clk pin, with the 5% derates"
puts $clock_out "corner $corner"
puts $clock_out "clock clk"
puts $clock_out "reference_pin $reference"
puts $clock_out [format "reference_early %.2f" $early]
puts $clock_out [format "reference_late %.2f" $late]
puts $clock_out [format "register_mean %.2f" $mean]
close $clock_out
puts [format "handoff: reference %s at %.1f ps early, %.1f ps late, register mean %.1f ps" $reference $early $late $mean]

# timing model
write_timing_model -corner $corner -library_name minette_dup_$corner -cell_name minette_dup \
  $handoff_dir/minette_dup_$corner.lib
puts "handoff: wrote $handoff_dir/minette_dup_$corner.lib"

# Write the views that do not depend on the corner from the slow session
# only, so that the two sessions never write the same file.
if {$corner ne "slow"} {
  exit
}

# abstract, netlist and constraints
write_abstract_lef -bloat_occupied_layers $handoff_dir/minette_dup.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff_dir/minette_dup.v
write_sdc $handoff_dir/minette_dup.sdc
puts "handoff: wrote minette_dup.lef, minette_dup.v and minette_dup.sdc in $handoff_dir"
