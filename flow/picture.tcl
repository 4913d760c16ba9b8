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

# Draw at a quarter micron a pixel. Cells narrower than a pixel are left
# out of the picture, so a coarser drawing shows the macros alone.
save_image -resolution 0.25 $::env(PICTURE_PNG)
