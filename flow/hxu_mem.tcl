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
set channel_density   20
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

# The flow, with every corner loaded, takes for the port budgets' reference
# the register nearest the mean arrival over all corners, and sign-off, one
# corner a session, the one nearest the mean of its corner. On the release 1.1
# layout the flow's reference stood at 290.9 ps at SS and sign-off's at
# 301.6 ps, so that scan_in[7] to u_write.capture_data_q[341] read +10.4 ps
# in the flow and -0.9 ps in sign-off, with 40.1 ps of hold to spare at FF
# behind its four hold cells. Paths from input ports are therefore trimmed of
# hold delay up to this setup margin, the 10.7 ps apart added to the 10 ps.
set hold_trim_port_margin 25

# Sign-off's extraction reads the clock trunk from the hub to the SRAMs slower
# than the flow's: on the build of trial 4 (runs/bus_slew_eco.rst, section 4)
# an SRAM of the north band was clocked at 226.5 ps at FF in sign-off and at
# 209.9 ps in the flow, so that u_write.u_fifo.entries[0][67] to its wd_in[67]
# read +16.5 ps of hold in the flow and -0.7 ps in sign-off, and every one of
# sign-off's five worst hold paths ended on an SRAM. SRAM inputs get delay
# cells up to this hold margin, the 16.6 ps apart added to the 12 ps
# (flow/sram_hold_eco.tcl).
set sram_hold_margin  29

# Both margins above are taken once more after the routed repair, which pads
# and sizes for its own 12 ps (flow/eco.tcl).
set eco_margins_again 1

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

# Fabric control pins on the south edge, where the placer puts them. The
# fabric data pins are placed below their column (further down).
set pin_edges {
  bottom  *  {wr_valid wr_cfg wr_addr* wr_ready hrd_valid hrd_addr* hrd_ready hrd_rvalid
              evt_* sts_* core_rst_n}
}

# The top takes each bus bit from the north edge straight down on its own M7
# track (0.064 um). Pins one M5 track apart (0.048 um) stood up to twelve to
# a 0.57 um routing cell at the top, against nine M7 tracks, so every pin
# keeps two M5 tracks (0.096 um) to the next.
set pin_spacing       2
set m5_pitch          0.048
set m5_offset         0.012
set pin_width         0.024
set edge_pin_depth    0.084

# M5 tracks under the straps or within strap_clearance of them stay free.
set strap_clearance   0.06
proc track_free {x} {
  global grid_straps core_margin pin_width strap_clearance
  lassign [lindex $grid_straps 0] layer width spacing pitch offset
  set first [expr {$core_margin + $offset - $width / 2}]
  set span  [expr {2 * $width + $spacing}]
  set phase [expr {fmod($x - $first + 10 * $pitch, $pitch)}]
  set low   [expr {-$pin_width / 2 - $strap_clearance}]
  set high  [expr {$span + $pin_width / 2 + $strap_clearance}]
  expr {!(($phase > $pitch + $low) || ($phase < $high))}
}
proc track_x {index} {
  global m5_pitch m5_offset
  expr {$m5_offset + $index * $m5_pitch}
}
proc track_of {x} {
  global m5_pitch m5_offset
  expr {int(round(($x - $m5_offset) / $m5_pitch))}
}

# Bus pins on the north edge, grouped by destination within each column:
# the x and y bits on the column's west part, the z and t bits on its east
# part, so that no bit crosses the partition's centre inside it. Each group
# is laid out in order, one pin every pin_spacing free tracks, from the
# column's west edge eastwards or from its east edge westwards. The control
# bits stand at the partition's centre, at the inner ends of the middle
# column's groups, which reach into the gaps beside the column: at the
# partition's ends, the return control pins left the halo write logic 69 ps
# short at the global route.
proc dimension_controls {dim} {
  list spn_${dim}_valid spn_${dim}_face spn_${dim}_cfg spn_${dim}_epoch {*}[bus_bits spn_${dim}_index 0 9] \
       spn_${dim}_credit_p spn_${dim}_credit_m ret_${dim}_valid ret_${dim}_link {*}[bus_bits ret_${dim}_index 0 9] \
       ret_${dim}_credit
}
proc slice_bits {dims slice} {
  set names {}
  foreach dim $dims {
    lappend names {*}[bus_bits spn_${dim}_data [expr {128 * $slice}] 128]
    lappend names {*}[bus_bits ret_${dim}_data [expr {64 * $slice}] 64]
  }
  return $names
}

# North edge pins: name, x. Far bits: name, pin x, feedthrough dimension and
# index, and whether the partition drives the bit.
set north_pins {}
set far_bits   {}
set middle     [expr {$slices / 2}]
for {set slice 0} {$slice < $slices} {incr slice} {
  set west [expr {$core_margin + [lindex $column_x $slice]}]
  set east [expr {$west + $column_width}]
  set groups [list west [slice_bits {x y} $slice] east [slice_bits {z t} $slice]]
  if {$slice == $middle} {
    set west [expr {$core_margin + [lindex $column_x [expr {$slice - 1}]] + $column_width + 0.2}]
    set east [expr {$core_margin + [lindex $column_x [expr {$slice + 1}]] - 0.2}]
    dict set groups west [concat [dict get $groups west] [dimension_controls x] [dimension_controls y]]
    dict set groups east [concat [dict get $groups east] [dimension_controls t] [dimension_controls z]]
  }
  foreach {part step start} [list west 1 [track_of $west] east -1 [track_of $east]] {
    set track $start
    foreach name [dict get $groups $part] {
      while {![track_free [track_x $track]]} {
        incr track $step
      }
      lappend north_pins [list $name [track_x $track]]
      incr track [expr {$step * $pin_spacing}]
    }
  }
}

# Fabric data pins spread evenly under their column, two write bits to one
# halo read bit. Left to the placer they bunched at the column's west end,
# where their capture registers and hold buffers crowded the foot of one
# pin channel and the global route came up short.
set south_pins {}
for {set slice 0} {$slice < $slices} {incr slice} {
  set west  [expr {$core_margin + [lindex $column_x $slice] + 1.0}]
  set names {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "wr_data\\\[[expr {128 * $slice + 2 * $bit}]\\\]" \
                  "wr_data\\\[[expr {128 * $slice + 2 * $bit + 1}]\\\]" \
                  "hrd_rdata\\\[[expr {64 * $slice + $bit}]\\\]"
  }
  set step [expr {($column_width - 2.0) / [llength $names]}]
  set index 0
  foreach name $names {
    set track [track_of [expr {$west + $index * $step}]]
    while {![track_free [track_x $track]]} {
      incr track
    }
    lappend south_pins [list $name [track_x $track]]
    incr index
  }
}

# The far bits: every x and y bit of the east column and every z and t bit of
# the west column, as the top's RTL wires them (spinor bits to feedthrough
# index 0 to 127, return bits to 128 to 191).
foreach entry $north_pins {
  lassign $entry name x
  if {![regexp {^(spn|ret)_(.)_data\\\[([0-9]+)\\\]$} $name -> bus dim bit]} continue
  set width [expr {$bus eq "spn" ? 128 : 64}]
  set slice [expr {$bit / $width}]
  set far_east [expr {$slice == $slices - 1 && $dim in {x y}}]
  set far_west [expr {$slice == 0 && $dim in {z t}}]
  if {!$far_east && !$far_west} continue
  set index [expr {($bit % $width) + ($bus eq "ret" ? 128 : 0)}]
  lappend far_bits [list $name $x $dim $index [expr {$bus eq "spn"}]]
}

# Feedthrough pins. Each far bit's pair stands half way between its edge pin
# and the centre of the top's channel beyond the partition (top_channel_half
# outside the edge), moved towards the edge pin by half its drop from the
# edge, so that the two pieces of the crossing are equal. The pairs take
# feedthrough_rows rows over the whole north band, in order of position, so
# that neighbours stand in different rows; the input pin faces the source.
# With 16 rows in the band's top 26 um the top's global route over them was
# up to 185% full on M6 and M7, since every pin there needs a track of its own
# beside the middle column's bus pins. Every row keeps each piece within 160
# um, because the shift by half the drop splits the crossing with its drop.
# The pins are M5 bars inside the outline, where the top's M6 track of the
# bit passes, so that the top reaches them by a single via. They stand on
# every feedthrough_track_step-th M5 track only, so that the partition's own
# wires keep most M5 tracks of the north band whole: pins on any track left
# its global route 3 edges short. A pin is taller than a pair of the top's
# M6 straps (0.77 um), so that some M6 track always reaches it.
set top_channel_half  5.75
set feedthrough_rows  28
set feedthrough_row_step 1.6
set feedthrough_pin_height 1.0
set feedthrough_track_step 4
# The rows start 9 um under the north edge, clear of the bus pins' own
# descent: from 1.5 um under it the top's global route stayed 5 edges short
# along the edge.
set feedthrough_top   [expr {$die_height - $core_margin - 9.0}]

# The pin channels' tops stay clear, since their wires climb into the north
# band there: with the pairs over the middle column's channels the global
# route came up 2 to 4 edges short beside them.
set feedthrough_channel_margin 2.0
proc over_channel {x} {
  global pin_channels feedthrough_channel_margin
  foreach channel $pin_channels {
    lassign $channel x0 y0 x1 y1
    if {$x > $x0 - $feedthrough_channel_margin && $x < $x1 + $feedthrough_channel_margin} {
      return 1
    }
  }
  return 0
}
# The top's M6 strap pairs cross the partition at y = top_strap_phase +
# 10.8 k (the top's grid with u_mem at y = 14.04 um), 0.77 um tall. A pin
# under a pair keeps no free M6 track: rows there left three shorts on M6
# after the top's detailed route. Those rows are skipped.
set top_strap_pitch   10.8
set top_strap_phase   1.38
set top_strap_clearance 1.1
set feedthrough_row_y {}
# The rows also keep 9 um above the SRAM row, where the pin channels' wires
# turn into the north band: rows down to 1.5 um above it left the partition's
# detailed route with its markers at the top of the middle column's channel.
set feedthrough_floor [expr {$core_margin + $spinor_y + $spinor_height + 9.0}]
for {set row 0} {$row < $feedthrough_rows} {incr row} {
  set y [expr {$feedthrough_top - $row * $feedthrough_row_step - $feedthrough_pin_height / 2}]
  if {$y < $feedthrough_floor} continue
  set phase [expr {fmod($y - $top_strap_phase + 100 * $top_strap_pitch, $top_strap_pitch)}]
  if {$phase < $top_strap_clearance || $phase > $top_strap_pitch - $top_strap_clearance} continue
  lappend feedthrough_row_y $y
}

set feedthrough_pins  {}
set feedthrough_taken {}
foreach side {east west} {
  set entries {}
  foreach bit $far_bits {
    lassign $bit name x dim index driven
    if {($side eq "east") != ($dim in {x y})} continue
    set channel [expr {$side eq "east" ? -$top_channel_half : $die_width + $top_channel_half}]
    lappend entries [list $name $x $dim $index $driven [expr {($x + $channel) / 2}]]
  }
  set rank 0
  foreach entry [lsort -real -index 5 $entries] {
    lassign $entry name x dim index driven middle
    set row  [expr {$rank % [llength $feedthrough_row_y]}]
    set y    [lindex $feedthrough_row_y $row]
    set drop [expr {$die_height - $y}]
    set centre [expr {$middle + ($side eq "east" ? 1 : -1) * $drop / 2}]
    # The source lies east for spinor bits of x and y and return bits of z
    # and t, west for the others.
    set source_east [expr {($side eq "east") == $driven}]
    set step  $feedthrough_track_step
    set track [expr {int(round([track_of $centre] / double($step))) * $step}]
    for {set offset 0} {1} {incr offset} {
      set candidate [expr {$track + $step * (($offset % 2) ? -(($offset + 1) / 2) : ($offset / 2))}]
      set free 1
      foreach pin [list -$step $step] {
        set pin_track [expr {$candidate + $pin}]
        if {![track_free [track_x $pin_track]] || [dict exists $feedthrough_taken $row,$pin_track] ||
            [over_channel [track_x $pin_track]]} {
          set free 0
        }
      }
      if {$free} break
    }
    set in_track  [expr {$candidate + ($source_east ? $step : -$step)}]
    set out_track [expr {$candidate + ($source_east ? -$step : $step)}]
    dict set feedthrough_taken $row,$in_track 1
    dict set feedthrough_taken $row,$out_track 1
    lappend feedthrough_pins [list "ft_${dim}_in\[$index\]" [track_x $in_track] $y $name] \
                             [list "ft_${dim}_out\[$index\]" [track_x $out_track] $y $name]
    incr rank
  }
}

# Placed before the placer spreads the rest: name, layer, x, y, width,
# height, and whether the pin goes to the die edge.
set fixed_pins {}
foreach entry $north_pins {
  lassign $entry name x
  lappend fixed_pins [list [string map {\\ {}} $name] M5 $x $die_height $pin_width $edge_pin_depth 1]
}
foreach entry $south_pins {
  lassign $entry name x
  lappend fixed_pins [list [string map {\\ {}} $name] M5 $x 0.0 $pin_width $edge_pin_depth 1]
}
foreach entry $feedthrough_pins {
  lassign $entry name x y
  lappend fixed_pins [list $name M5 $x $y $pin_width $feedthrough_pin_height 0]
}

# Each repeater stands between its two pins, fixed before global placement.
set pre_place_script  flow/feedthrough_place.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A low density spreads the logic of the north band over the whole width.
set place_density     0.40
