# ============================================================================
# hxu_mem.tcl: memory partition floorplan and placement settings
# ============================================================================
source flow/partition.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_width         308.0
set die_height        178.2
set utilization_limit 52

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------
# One column per 128-bit slice. Every SRAM pin is on its west edge, so each
# pair of SRAMs faces one pin channel: the west SRAM is mirrored (MY), the
# east one is not, and the pairs of a column stand back to back. The halo
# SRAMs of the slice repeat the pairs under the same channels.
# Every SRAM has an M4 obstruction over its whole outline, and wide M4 needs
# 72 nm of spacing, so the back-to-back pairs stand pair_gap apart instead of
# abutting on the site grid.
set macro_masters     {fakeram_256x128 fakeram7_128x64}
set macro_halo        1.08

set sram_width        16.72
set spinor_height     84.0
set halo_height       21.6
set pin_channel       14.0
set pair_gap          0.5
set channel_density   30
set slices            3

set core_width        [expr {$die_width - 2 * $core_margin}]
set core_height       [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set pair_width        [expr {2 * $sram_width + $pin_channel}]
set column_width      [expr {2 * $pair_width + $pair_gap}]
set column_gap        [expr {($core_width - $slices * $column_width) / ($slices + 1)}]

# SRAM rows stand on a multiple of 2.16 um in the die, which is on both the
# row grid and the M4 track grid, so that every SRAM pin meets an M4 track.
set sram_row_step     2.16
proc on_sram_rows {y} {
  global core_margin sram_row_step
  expr {ceil(($y + $core_margin) / $sram_row_step - 1e-6) * $sram_row_step - $core_margin}
}

# Fabric registers below the halo SRAMs, a routing gap between the two rows of
# SRAMs, and the crossbar and bus registers in the north band above.
set south_band        [on_sram_rows 10.8]
set halo_y            $south_band
set spinor_y          [on_sram_rows [expr {$halo_y + $halo_height + 4.32}]]
set north_band        [expr {$core_height - $spinor_y - $spinor_height}]

# SRAM slots, and the pin channels in die coordinates for the routing report
set macro_slots {}
set pin_channels {}
set column_x {}
for {set slice 0} {$slice < $slices} {incr slice} {
  set x [on_sites [expr {$column_gap + $slice * ($column_width + $column_gap)}]]
  lappend column_x $x
  for {set pair 0} {$pair < 2} {incr pair} {
    set west_bank [expr {2 * $pair}]
    set east_bank [expr {2 * $pair + 1}]
    set east_x    [on_sites [expr {$x + $sram_width + $pin_channel}]]
    lappend pin_channels [list [expr {$core_margin + $x + $sram_width}] [expr {$core_margin + $halo_y}] \
                               [expr {$core_margin + $east_x}] [expr {$core_margin + $spinor_y + $spinor_height}]]
    lappend macro_slots \
      [list "g_slice*$slice*.u_slice.g_spinor*$west_bank*.u_sram.u_macro" $x      $spinor_y MY] \
      [list "g_slice*$slice*.u_slice.g_spinor*$east_bank*.u_sram.u_macro" $east_x $spinor_y R0] \
      [list "g_slice*$slice*.u_slice.g_halo*$west_bank*.u_sram.u_macro"   $x      $halo_y   MY] \
      [list "g_slice*$slice*.u_slice.g_halo*$east_bank*.u_sram.u_macro"   $east_x $halo_y   R0]
    set x [on_sites [expr {$east_x + $sram_width + $pair_gap}]]
  }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The worst static drop at the common pitch of 5.4 um (0.526% of VSS, against
# the partition's 0.5%) lay at a macro clock buffer in a pin channel, whose
# rails reach the M5 straps only through the vias under them. The straps run
# at half that pitch, as in the link partition.
# layer  width  spacing  pitch  offset
set grid_straps {
  {M5    0.12   0.072    2.7    0.3}
}

# ----------------------------------------------------------------------------
# Clock structure
# ----------------------------------------------------------------------------
# Trunk up the pin channel nearest the clock pin, a hub in the north band,
# taps in a grid there, one tap a lane and south_columns in the south band.
set clock_structure   1
set trunk_buffer      BUFx24_ASAP7_75t_SL
set branch_buffer     BUFx16f_ASAP7_75t_SL
set tap_buffer        BUFx12_ASAP7_75t_SL
set pad_buffer        BUFx4_ASAP7_75t_SL
set trunk_step        100.0
set north_columns     6
set north_rows        2
set north_groups      3
set south_columns     4
set pad_step          20.0
set pad_rounds        8
set pad_overshoot     3.0
set lane_tap_sinks    20
set clock_leaf_options {-max_slew 45}

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# The return and credit inputs need no hold buffers since their sources hold
# them. Sign-off read the fabric write data inputs 8 ps worse than the flow:
# at a hold margin of 5 ps two missed by 1 ps, at 8 ps one by 0.05 ps. With
# the constraints read on the extracted wires it read their setup up to 7.7 ps
# worse than the flow.
set eco_setup_margin  10
set eco_hold_margin   12

# Sign-off read up to 332 ps of slew at SS against 320 ps on a few logic and
# hold buffer inputs that the repair had left under the limit on the global
# routes.
set slew_margin       10

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Names of bits first .. first+count-1 of a bus, escaped for string match.
proc bus_bits {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\\\[$bit\\\]"
  }
  return $names
}

# Slice data on the north edge above its column, fabric data on the south edge
# below it. Control pins take the rest of both edges.
set pin_edges {}
for {set slice 0} {$slice < $slices} {incr slice} {
  set west  [expr {$core_margin + [lindex $column_x $slice]}]
  set range [format "%.2f-%.2f" $west [expr {$west + $column_width}]]
  set north {}
  foreach dim {x y z t} {
    lappend north {*}[bus_bits spn_${dim}_data [expr {128 * $slice}] 128]
    lappend north {*}[bus_bits ret_${dim}_data [expr {64 * $slice}] 64]
  }
  set south [concat [bus_bits wr_data [expr {128 * $slice}] 128] \
                    [bus_bits hrd_rdata [expr {64 * $slice}] 64]]
  lappend pin_edges top $range $north bottom $range $south
}
lappend pin_edges \
  top     *  {spn_?_valid spn_?_face spn_?_cfg spn_?_epoch spn_?_index* spn_?_credit_?
              ret_?_valid ret_?_link ret_?_index* ret_?_credit} \
  bottom  *  {wr_valid wr_cfg wr_addr* wr_ready hrd_valid hrd_addr* hrd_ready hrd_rvalid
              evt_* core_rst_n}

# The top takes each bus bit from the north edge straight down on its own M7
# track (0.064 um). Pins one M5 track apart (0.048 um) stood up to twelve to
# a 0.57 um routing cell at the top, against nine M7 tracks, so every pin
# keeps two M5 tracks (0.096 um) to the next.
set pin_spacing       2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A low density spreads the logic of the north band over the whole width.
set place_density     0.40
