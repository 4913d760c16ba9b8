# Minette-DUP layout picture

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram7_256x32.lef} {
  read_lef $lef_dir/$lef
}
read_def $::env(PICTURE_DEF)

# Drop the power grid from this session's copy, since it would hide the
# cells and offscreen drawing takes no display settings.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# draw at the requested width
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 4000}]
save_image -width $width $::env(PICTURE_PNG)
