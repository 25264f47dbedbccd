# ============================================================================
# route_global.tcl: global route and repair on its wires
# ============================================================================
source flow/common.tcl
source flow/backend.tcl
source flow/port_buffers.tcl
load_backend_stage 12_hold_repair

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Strap ends
# ----------------------------------------------------------------------------
# The straps of the supply pin layer, and the supply pins on them, run to the
# die edge through the band where the signal pins of that layer stand, and
# some signal pins lie on or beside them. Straps and supply pins are cut back
# to the core, which leaves the band to the signal pins. The same holds for
# straps on the layers of the signal pins.
set pin_layer [lindex [lindex $grid_straps end] 0]
set cut_layers [lsort -unique [concat $pin_layer $pin_layers]]
set core [$block getCoreArea]
proc inside_core {box} {
  global core
  list [$box xMin] [expr {max([$box yMin], [$core yMin])}] [$box xMax] [expr {min([$box yMax], [$core yMax])}]
}

set cut_ends 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $cut_layers} continue
      lassign [inside_core $box] x0 y0 x1 y1
      if {$y0 == [$box yMin] && $y1 == [$box yMax]} continue
      odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr cut_ends
    }
  }

  foreach bterm [$net getBTerms] {
    set kept {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [inside_core $box] x0 y0 x1 y1
        if {$y1 > $y0} {
          lappend kept [list [$box getTechLayer] $x0 $y0 $x1 $y1]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    foreach shape $kept {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin {*}$shape
      $bpin setPlacementStatus FIRM
    }
  }
}
puts "straps cut back to the core: $cut_ends"

# ----------------------------------------------------------------------------
# Tracks on the macro pins
# ----------------------------------------------------------------------------
# The router reaches a macro pin only from a track. Where every macro pin on
# a layer misses the track grid by the same amount, as when the macros stand
# half a pitch off it, the layer's tracks are moved onto the pins.
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} continue
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set pattern [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
  lassign $pattern origin count step
  set misses {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $layer} continue
          set box [$iterm getBBox]
          set center [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
          dict set misses [expr {($center - $origin) % $step}] 1
        }
      }
    }
  }
  if {[dict size $misses] != 1 || [lindex [dict keys $misses] 0] == 0} continue
  set shift [lindex [dict keys $misses] 0]
  set other [expr {$horizontal ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  if {$horizontal} {
    $grid addGridPatternX {*}$other
    $grid addGridPatternY [expr {$origin + $shift}] [expr {$count - 1}] $step
  } else {
    $grid addGridPatternX [expr {$origin + $shift}] [expr {$count - 1}] $step
    $grid addGridPatternY {*}$other
  }
  puts "tracks of [$layer getName] moved by $shift database units onto the macro pins"
}
check_supplies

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

# Without -allow_congestion the router stops on any overflow.
set congestion_file $build_dir/reports/13_route_global.congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
read_constraints_on_wires
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
# The setup repair may remove a port's buffer (flow/port_buffers.tcl).
set unbuffered [unbuffered_inputs]
if {[llength $unbuffered] > 0} {
  buffer_inputs $unbuffered
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file \
  -guide_file $build_dir/13_route_global.guide

check_placement -verbose
global_connect
check_supplies

save_stage 13_route_global

estimate_parasitics -global_routing
read_constraints_on_wires
write_stage_reports 13_route_global
