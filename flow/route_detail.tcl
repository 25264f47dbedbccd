# ============================================================================
# route_detail.tcl: detailed route of the repaired partition
# ============================================================================
source flow/common.tcl
source flow/backend.tcl
load_backend_stage 13_route_global

lassign $routing_layers bottom_layer top_layer
set drc_file $build_dir/reports/14_route_detail.drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $drc_file]} {
  set report [open $drc_file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
save_checked_stage 14_route_detail "router markers" $markers $drc_file

estimate_parasitics -placement
read_constraints_on_wires
write_stage_reports 14_route_detail
