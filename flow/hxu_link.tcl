# ============================================================================
# hxu_link.tcl: link partition floorplan and placement settings
# ============================================================================
source flow/partition.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The width is a multiple of 6 nm as well as of the site, so that the pins of
# the mirrored instances at the top (z and t) can meet its M5 tracks: at
# 82.0 um no move on the top's site grid put them there.
set die_width         82.08
set die_height        178.2
set utilization_limit 54

# Each link keeps its retry buffer in one column of three register files. The
# west column is mirrored, so that both columns face the logic between them.
# The stack top is a multiple of 2.16 um from the old 160 um, where the file
# pins meet the M4 tracks. At 157 um they missed them by 6 nm, the router
# moved the M4 tracks onto them, and the bus pins at the east edge, placed on
# the old tracks, were left with about 5,500 markers.
set macro_masters     {fakeregfile_64x64}
set macro_stacks {
  {*u_port_p*  west  MY}
  {*u_port_m*  east  R0}
}
set macro_stack_top   157.84
set macro_halo        1.08

# Bus pins stay below the register files, on the edge that faces the memory partition.
set pin_edges {
  top     *         {lnk_*}
  right   2.0-71.0  {spn_* ret_* sts_*}
  bottom  *         {core_rst_n}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The register files draw their current along M4 bars to the vias under the M5
# straps, and that path sets the partition's worst static drop. The straps run
# at half the common pitch, so that each file has three straps of each net over
# it instead of two.
# layer  width  spacing  pitch  offset
set grid_straps {
  {M5    0.12   0.072    2.7    0.3}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.65

# A bus input register further than this from its pin is moved onto it after
# global placement (flow/global_place.tcl).
set input_register_reach 40

# The bus pins and the input registers moved onto them crowd the east edge. A
# strip beside those pins takes cells only up to channel_density percent in
# global placement, so that the bus nets keep their tracks there.
set bus_strip_width   12.0
set channel_density   50
set pin_channels [list [list [expr {$die_width - $core_margin - $bus_strip_width}] 2.0 \
                             [expr {$die_width - $core_margin}] 71.0]]
