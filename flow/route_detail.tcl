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
proc marker_nets {drc_file} {
  set markers 0
  set nets {}
  if {[file exists $drc_file]} {
    set report [open $drc_file]
    while {[gets $report line] >= 0} {
      set line [string trim $line]
      if {[string match "violation type:*" $line]} {
        incr markers
      }
      if {[string match "srcs:*" $line]} {
        foreach source [lrange $line 1 end] {
          if {[string match net:* $source]} {
            lappend nets [string range $source 4 end]
          }
        }
      }
    }
    close $report
  }
  list $markers [lsort -unique $nets]
}

# The router can stop with a few markers that its rounds move to and fro. The
# nets of the markers left lose their wires and are routed again, up to
# marker_rounds times.
source flow/eco_edit.tcl
set marker_rounds 2
lassign [marker_nets $drc_file] markers nets
for {set round 1} {$markers > 0 && $round <= $marker_rounds} {incr round} {
  set block [ord::get_db_block]
  set touched {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend touched $net
    }
  }
  if {[llength $touched] == 0} break
  puts "route detail: $markers markers, round $round routes again [llength $touched] nets: [join $nets { }]"
  set locked [eco_edit_begin]
  file delete $drc_file
  eco_edit_end $locked $touched $drc_file
  lassign [marker_nets $drc_file] markers nets
}
save_checked_stage 14_route_detail "router markers" $markers $drc_file

estimate_parasitics -placement
read_constraints_on_wires
write_stage_reports 14_route_detail
