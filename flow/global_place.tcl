# ============================================================================
# global_place.tcl: first global placement
# ============================================================================
source flow/common.tcl
load_stage 5_scan_swap

lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

global_placement -timing_driven -routability_driven -density $place_density -skip_io

save_stage 6_global_place
