# ============================================================================
# reports.tcl: timing, area and cell counts of a placed stage
# ============================================================================
source flow/common.tcl
set stage [expr {[info exists env(STAGE)] ? $env(STAGE) : "8_detail_place"}]
load_stage $stage

lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
if {[info exists signal_wire_layer]} {
  set_wire_rc -signal -layer $signal_wire_layer
}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set cells 0
set flops 0
set slvt  0
set macros 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* $name]} { incr flops }
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The constraints carry the 5% derates and the uncertainty; clocks are ideal
# until the tree is built.
set setup_wns [worst_slack -max -corner ss]
set setup_tns [total_negative_slack -max -corner ss]
set hold_wns  [worst_slack -min -corner ff]
set hold_tns  [total_negative_slack -min -corner ff]

set summary [open $build_dir/reports/$stage.rpt w]
puts $summary [format "%-28s %s" "stage"               $stage]
puts $summary [format "%-28s %d" "cells"               $cells]
puts $summary [format "%-28s %d" "scan flops"          $flops]
puts $summary [format "%-28s %d" "macros"              $macros]
puts $summary [format "%-28s %.1f" "slvt cells (%)"    [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "%-28s %.1f" "cell area (um2)"   $cell_area]
puts $summary [format "%-28s %.1f" "tap area (um2)"    $tap_area]
puts $summary [format "%-28s %.1f" "macro area (um2)"  $macro_area]
puts $summary [format "%-28s %.1f" "core area (um2)"   $core_area]
puts $summary [format "%-28s %.1f" "utilization (%)"   $utilization]
puts $summary [format "%-28s %.1f" "setup wns ss (ps)" $setup_wns]
puts $summary [format "%-28s %.1f" "setup tns ss (ps)" $setup_tns]
puts $summary [format "%-28s %.1f" "hold wns ff (ps)"  $hold_wns]
puts $summary [format "%-28s %.1f" "hold tns ff (ps)"  $hold_tns]
close $summary

report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $build_dir/reports/$stage.setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded \
  > $build_dir/reports/$stage.hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/$stage.electrical.rpt
