# Router hook: repair of the routed design

# repair on extracted wires
# The SDC is in ps. Hold is repaired to 2 ps, as in the earlier stages.
# Slew and load are repaired to 15% and 10% inside their limits. The stage
# lifts the scan enable's case analysis around this call, so its nets are
# repaired as sign-off judges them.
repair_routed_timing -hold_margin 2 -design_args {-slew_margin 15 -cap_margin 10} \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $eco_drc]
