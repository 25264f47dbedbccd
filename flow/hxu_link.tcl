# ============================================================================
# hxu_link.tcl: link partition floorplan and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_area          {0 0 55 147}
set core_area         {1.08 1.08 53.92 145.92}
set utilization_limit 54

# Each link keeps its retry buffer in one column of three register files. The
# west column is mirrored, so that both columns face the logic between them.
set macro_masters     {fakeregfile_64x64}
set macro_stacks {
  {*u_port_p*  west  MY}
  {*u_port_m*  east  R0}
}
set macro_stack_top   132.0
set macro_halo        1.08

# Bus pins stay below the register files, on the edge that faces the memory partition.
set pin_edges {
  top     *         {lnk_*}
  right   2.0-46.0  {spn_* ret_* sts_*}
  bottom  *         {core_rst_n}
}
set scan_pin_edge     bottom
set clock_pin         core_clk
set pin_layers        {M4 M5}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width        0.018
set strap_layer       M5
set strap_width       0.12
set strap_spacing     0.072
set strap_pitch       5.4
set strap_offset      0.3

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set routing_layers    {M2 M5}
set place_density     0.65
set scan_chains       8
