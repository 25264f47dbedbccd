# ============================================================================
# routed_repair.tcl: timing repair rounds on a routed database
# ============================================================================
# Sourced by the flow's ECO stage. laypnr's repair_routed_timing repairs on
# extracted parasitics, routes the changed nets, extracts again and takes
# back a round that ends worse.

proc routed_repair {setup_margin hold_margin rules_file route_args} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules_file] -route_args $route_args
}
