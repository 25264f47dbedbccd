# ============================================================================
# placed_estimates.tcl: parasitics and cell power of a placed level
# ============================================================================
source checks/kit.tcl

set level    $env(LEVEL)
set database [require_file $env(DATABASE)]
set out_dir  $env(OUT_DIR)
set activity $env(ACTIVITY)

# The level's own routing layers, as its placement was timed. The top finds
# its partitions' views beside its own build folder.
if {[info exists env(BUILD_DIR)]} {
  set build_dir $env(BUILD_DIR)
}
source flow/$level.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Typical Liberty sets the units of the estimate and the corner of the power.
read_kit_libraries tt
read_db $database
source $kit_dir/setRC.tcl
lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# The estimate runs before the constraints are read, because nets held
# constant by case analysis would otherwise be left out of the file.
file mkdir $out_dir
estimate_parasitics -placement -spef_file $out_dir/placed.spef

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set cells  0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr cells
  }
}
set die      [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]

# ----------------------------------------------------------------------------
# Cell power
# ----------------------------------------------------------------------------
# Every signal net toggles at the stated activity; the clock runs at its
# period. Macro power is left out here and taken from the specification.
read_sdc constraints/${level}_func.sdc
set_power_activity -global -activity $activity -duty 0.5

# Groups of four (internal, switching, leakage, total): design, sequential,
# combinational, clock, macro, pad
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
  error "unexpected power groups: $groups"
}
set total_w [lindex $groups 3]
set macro_w [lindex $groups 19]
set cell_w  [expr {$total_w - $macro_w}]
if {$cells == 0 || $cell_w <= 0} {
  error "$level: no cell power ($cells cells, $cell_w W)"
}

set record [open $out_dir/placed.power w]
puts $record [format "%-14s %s"   level         $level]
puts $record [format "%-14s %s"   database      $database]
puts $record [format "%-14s %s"   activity      $activity]
puts $record [format "%-14s %d"   cells         $cells]
puts $record [format "%-14s %s"   macros        [list $macros]]
puts $record [format "%-14s %.3f" die_area_um2  $die_area]
puts $record [format "%-14s %.6e" cell_power_w  $cell_w]
puts $record [format "%-14s %.6e" kit_macro_w   $macro_w]
close $record
puts "$level: $cells cells, [format %.2f [expr {$cell_w * 1e3}]] mW of cell power at activity $activity"
