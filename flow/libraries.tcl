# Minette-DUP technology and libraries

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# technology and cell views
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x32.lef

# timing views at both corners
# Flip-flops and clock gates exist in LVT only. The RVT buffer library
# holds the SDC's port driver. The SRAMs have one typical view, which serves
# both corners under the SDC's 10% derate.
define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
  foreach set_name {INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT INVBUF_SLVT SIMPLE_SLVT AO_SLVT OA_SLVT INVBUF_RVT} {
    set stamp [expr {[string match INVBUF* $set_name] ? "220122" : "211120"}]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${set_name}_${tag}_nldm_${stamp}.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}

# cells that repair may not use
# Scan cells and clock gates are placed by the design alone, DFFHQx4 has no
# scan twin, and the RVT set is only there for the port driver.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN* *_ASAP7_75t_R}
