# Minette-DUP synthesis

# arguments: output folder, thread count, sources in compile order
set out [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]
set top minette_dup
file mkdir $out

set_thread_count $threads

# libraries
# The first file sets the units. Flip-flops come from LVT alone, so SLVT
# reaches only logic. The RVT buffer library is read for the SDC's port
# driver and barred below. The typical-only SRAM views go last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120
               INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120
               INVBUF_RVT_SS_nldm_220122} {
  read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib

# Bar DFFHQx4, which has no scan twin, so that every flip-flop maps to a
# DFFHQN cell that the scan step can swap for SDFH. Also barred: the kit's
# fractional sizes, which crowd the pins, asynchronous and falling-edge
# flip-flops, scan cells and the RVT set.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* SDF* *_ASAP7_75t_R}

# technology, for the wire estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_256x32.lef

# registers as written
# Keep every register of the source under its own name and polarity, so the
# sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
read_rtl -top $top {*}$sources

# constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep every clock gate that the RTL instantiates, the always-enabled ones
# included.
set_dont_touch [get_cells *.u_cell]

# synthesis
synthesize -stages $out/synth_stages

# netlist and reference for equivalence
write_netlist $out/synth.v
write_reference -findings $out/synth_reference_findings.txt $out/synth_reference.v

# reports
file mkdir $out/reports
report_results > $out/reports/synth_results.txt
report_cell_usage -flat > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_estimate > $out/reports/synth_estimate.txt
