# ============================================================================
# global_route.tcl: global route of the placed partition
# ============================================================================
source flow/common.tcl
load_stage 8_detail_place

lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
if {[info exists route_adjustments]} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
if {[info exists route_region_adjustments]} {
  foreach adjustment $route_region_adjustments {
    lassign $adjustment layer share x0 y0 x1 y1
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $share
  }
}

set congestion_file $build_dir/reports/9_global_route.congestion.rpt
file delete $congestion_file
with_output_to_variable route_log {
  global_route -allow_congestion -congestion_report_file $congestion_file \
    -guide_file $build_dir/9_global_route.guide -verbose
}
puts $route_log

save_stage 9_global_route

# ----------------------------------------------------------------------------
# Overflow by layer
# ----------------------------------------------------------------------------
set overflow {}
foreach line [split $route_log \n] {
  if {[regexp {^(M[0-9])\s+([0-9]+)\s+([0-9]+)\s+([0-9.]+)%\s+([0-9]+) /\s+([0-9]+) /\s+([0-9]+)\s*$} \
         $line -> layer resource demand usage max_h max_v total]} {
    dict set overflow $layer [list $resource $demand $usage $total]
  }
}
set layers {}
for {set number [string range $bottom_layer 1 end]} {$number <= [string range $top_layer 1 end]} {incr number} {
  lappend layers M$number
}
foreach layer $layers {
  if {![dict exists $overflow $layer]} {
    error "global route: no congestion figures for $layer"
  }
}

# ----------------------------------------------------------------------------
# Overflow in the pin channels
# ----------------------------------------------------------------------------
# The router's marker file names a direction but no layer. Vertical markers
# are on M3 or M5, because M1 carries no routes.
if {![info exists pin_channels]} {
  set pin_channels {}
}
set channel_vertical   0
set channel_horizontal 0
if {[file exists $congestion_file]} {
  set markers [open $congestion_file]
  set direction ""
  while {[gets $markers line] >= 0} {
    if {[regexp {violation type: (Horizontal|Vertical) congestion} $line -> direction]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
    if {$direction eq ""} {
      close $markers
      error "global route: marker without a direction in $congestion_file"
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach channel $pin_channels {
      lassign $channel cx0 cy0 cx1 cy1
      if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} {
        if {$direction eq "Vertical"} {
          incr channel_vertical
        } else {
          incr channel_horizontal
        }
        break
      }
    }
    set direction ""
  }
  close $markers
} else {
  foreach layer $layers {
    if {[lindex [dict get $overflow $layer] 3] > 0} {
      error "global route: overflow on $layer but no marker file"
    }
  }
}

set report [open $build_dir/reports/9_global_route.overflow.rpt w]
puts $report [format "%-8s %12s %12s %9s %10s" layer resource demand usage overflow]
foreach layer $layers {
  lassign [dict get $overflow $layer] resource demand usage total
  puts $report [format "%-8s %12d %12d %8.2f%% %10d" $layer $resource $demand $usage $total]
}
puts $report ""
puts $report [format "%-40s %d" "pin channels"                         [llength $pin_channels]]
puts $report [format "%-40s %d" "channel overflow vertical (M3, M5)"   $channel_vertical]
puts $report [format "%-40s %d" "channel overflow horizontal (M2, M4)" $channel_horizontal]
close $report

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

set summary [open $build_dir/reports/9_global_route.timing.rpt w]
puts $summary [format "%-28s %.1f" "setup wns ss (ps)" [worst_slack -max -corner ss]]
puts $summary [format "%-28s %.1f" "setup tns ss (ps)" [total_negative_slack -max -corner ss]]
puts $summary [format "%-28s %.1f" "hold wns ff (ps)"  [worst_slack -min -corner ff]]
puts $summary [format "%-28s %.1f" "hold tns ff (ps)"  [total_negative_slack -min -corner ff]]
close $summary
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $build_dir/reports/9_global_route.setup_ss.rpt

if {[info exists bus_memory]} {
  set bus_report_stage 9_global_route
  set bus_route_kind   global_route
  source flow/bus_report.tcl
}
