# ============================================================================
# detail_place.tcl: design repair and legal placement
# ============================================================================
source flow/common.tcl
load_stage 7_scan_stitch

lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}
estimate_parasitics -placement

if {[info exists bus_memory]} {
  source flow/bus_plan.tcl
}

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

write_verilog $build_dir/8_detail_place.v
save_stage 8_detail_place
