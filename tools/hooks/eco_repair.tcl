# Router hook: repair of the routed design

# repair on extracted wires
# The SDC is in ps. Hold is repaired to 8 ps and setup to 13 ps. Sign-off's
# extraction reads hold up to 7.9 ps and setup up to 12.3 ps worse than the
# router's own on the same routed layout, all of it on clock wires into the
# group macros and their clock gates. A setup margin of 6 ps left a clock
# gate of the spill unit at -3.2 ps in sign-off.
# Slew and load are repaired to 15% and 10% inside their limits. The stage
# lifts the scan enable's case analysis around this call, so its nets are
# repaired as sign-off judges them.
repair_routed_timing -setup_margin 13 -hold_margin 8 -design_args {-slew_margin 15 -cap_margin 10} \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $eco_drc]
