# ============================================================================
# grid.tcl: power grid up to the supply pins
# ============================================================================
source flow/common.tcl
load_stage 3_taps

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, then the straps of the level from the lowest up. The
# level's pins are on its top strap layer.
set pin_layer [lindex [lindex $grid_straps end] 0]
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# An offset of "feed" puts a VDD strap across the middle of the supply pins
# of grid_feed_instance, where sign-off feeds that partition's power. The
# grid generator puts a pair's VSS strap first, with VDD one width and
# spacing above it.
proc feed_offset {width spacing pitch} {
  global grid_feed_instance
  set block [ord::get_db_block]
  set inst  [$block findInst $grid_feed_instance]
  if {$inst eq "NULL"} {
    error "grid_feed_instance $grid_feed_instance is not in the design"
  }
  set pins [$inst findITerm VDD]
  if {$pins eq "NULL"} {
    error "$grid_feed_instance has no VDD pin"
  }
  set dbu    [$block getDbUnitsPerMicron]
  set box    [$pins getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set offset [expr {fmod($middle - $width - $spacing - $core_y, $pitch)}]
  puts "grid: VDD strap at y $middle um across the supply pins of $grid_feed_instance (offset $offset um)"
  return [format %.3f $offset]
}

foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  if {$offset eq "feed"} {
    set offset [feed_offset $width $spacing $pitch]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_boundary
}
foreach connect $grid_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Each macro's supply pins are joined to the straps that pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
foreach connect $macro_connects {
  add_pdn_connect -grid macros -layers $connect
}

pdngen

check_supplies
save_stage 4_grid
