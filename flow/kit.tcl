# ============================================================================
# kit.tcl: rows, rails, taps and scan shared by every level
# ============================================================================

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
set site_width        0.054
set row_height        0.27
set core_margin       1.08

# Macro and partition corners are given on the site and row grid of the core.
proc on_sites {x} {
  global site_width
  expr {ceil($x / $site_width - 1e-6) * $site_width}
}

proc on_rows {y} {
  global row_height
  expr {ceil($y / $row_height - 1e-6) * $row_height}
}

# Core of a die of the given size, core_margin inside every edge
proc core_inside {width height} {
  global core_margin
  list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]
}

# ----------------------------------------------------------------------------
# Pins, rails and taps
# ----------------------------------------------------------------------------
set pin_layers        {M4 M5}
set rail_width        0.018
set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set setup_margin      20

# Design repair aims this many percent under the slew limit; a level whose
# detailed route takes the slews over it sets more.
set slew_margin       0

set scan_chains       8
set scan_pin_edge     bottom
set clock_pin         core_clk
