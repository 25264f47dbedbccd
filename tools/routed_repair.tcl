# ============================================================================
# routed_repair.tcl: timing repair rounds on a routed database
# ============================================================================
# Sourced by the flow's ECO stage. laypnr's repair_routed_timing repairs on
# extracted parasitics, routes the changed nets, extracts again and takes
# back a round that ends worse.

# Its design repair, for slew and capacitance, aims the level's slew_margin
# percent under the limits, as the earlier repairs do.
proc routed_repair {setup_margin hold_margin rules_file route_args} {
  global slew_margin
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin] \
    -extract_args [list -ext_model_file $rules_file] -route_args $route_args
}
