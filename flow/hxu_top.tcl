# ============================================================================
# hxu_top.tcl: top level floorplan and placement settings
# ============================================================================
source flow/kit.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The routed partitions stand in as their abstracts and timing models.
set views_root        [expr {[info exists build_dir] ? [file dirname $build_dir] : "build"}]
set partition_views   [list hxu_link $views_root/hxu_link/views_routed hxu_mem $views_root/hxu_mem/views_routed]
set macro_masters     {}

# Partition sizes come from their abstracts, so that a partition that grows
# moves the die with it.
proc view_size {views_dir level} {
  set lef [open $views_dir/$level.lef]
  set text [read $lef]
  close $lef
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> width height]} {
    error "$views_dir/$level.lef gives no size"
  }
  return [list $width $height]
}
lassign [view_size $views_root/hxu_link/views_routed hxu_link] link_width link_height
lassign [view_size $views_root/hxu_mem/views_routed hxu_mem] mem_width partition_height
if {$link_height != $partition_height} {
  error "the partitions differ in height: link $link_height um, memory $partition_height um"
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# West to east: x, y, mem, z, t. The north strip holds the link port buffers,
# the south strip the fabric interface, reset and clock root.
# Channels stay under the 12 um limit with room for the move that puts each
# partition's pins on the top's tracks, up to three sites either way: at
# 11.9 and 11.7 um one channel of the new outline measured 12.10 um.
# The north strip carries the bus wires along u_mem's edge. At 6.0 um its
# top row of the global route stayed up to 3 tracks short on 6 edges once the
# feedthrough pins drew more wires there; 6.48 um keeps the die within its
# area goal.
set edge_margin       5.0
set channel_width     11.5
set north_strip       6.48
set south_strip       14.0

set die_width         [expr {2 * $edge_margin + 4 * $link_width + $mem_width + 4 * $channel_width}]
set die_height        [expr {$south_strip + $partition_height + $north_strip}]

# The specification sets no utilization for the top, whose core is mostly
# partitions, so the floorplan check only prints it.

# z and t are mirrored, so that every link partition has its bus pins on the
# side of the memory partition.
set partition_y       [on_rows [expr {$south_strip - $core_margin}]]
set macro_slots       {}
set partition_x       {}
set x                 [expr {$edge_margin - $core_margin}]
foreach {instance width orient} [list \
    u_link_x $link_width R0 \
    u_link_y $link_width R0 \
    u_mem    $mem_width  R0 \
    u_link_z $link_width MY \
    u_link_t $link_width MY] {
  set x [on_sites $x]
  lappend macro_slots [list $instance $x $partition_y $orient]
  dict set partition_x $instance [expr {$core_margin + $x}]
  set x [expr {$x + $width + $channel_width}]
}
set macro_halo        1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each partition's links on the north edge above it, the fabric on the south
# edge under the memory partition, reset next to the clock at south centre.
# Each scan chain enters at u_link_x and leaves through the top's own flops
# after u_link_t, so the scan inputs stand under u_link_x and the scan outputs
# under u_link_t. Left to the pin placer at south centre, scan_in[0] ran
# 134 ps of buffered wire to u_link_x and missed its func budget by 9.2 ps
# in sign-off (clean build of commit 8775e0c).
proc above {instance width} {
  global partition_x
  set west [dict get $partition_x $instance]
  format "%.2f-%.2f" $west [expr {$west + $width}]
}

set centre [expr {$die_width / 2}]
set pin_edges [list \
  top     [above u_link_x $link_width]  {lnk_x*} \
  top     [above u_link_y $link_width]  {lnk_y*} \
  top     [above u_link_z $link_width]  {lnk_z*} \
  top     [above u_link_t $link_width]  {lnk_t*} \
  bottom  [above u_mem $mem_width]      {fab_*} \
  bottom  [above u_link_x $link_width]  {scan_in*} \
  bottom  [above u_link_t $link_width]  {scan_out*} \
  bottom  [format "%.2f-%.2f" [expr {$centre - 6}] [expr {$centre + 6}]] {core_rst_n}]
set scan_pins_in_edges 1

# Pins one M5 track apart left the first detailed route with spacing markers
# between neighbours at the die edge. About 270 link pins share each 84 um
# edge, so four tracks apart they still take under 55 um of it.
set pin_spacing       4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M5 feeds the top's own rows. M6 and M7 join the partitions' M5 pins, and
# M8 and M9 carry the mesh under the bumps, with one M9 strap of each rail on
# the 40 um bump pitch.
# Sign-off feeds a partition's whole power into the midpoint of each of its M5
# supply pins, whose 0.12 um straps have 3.9 ohm a micron. The M6 straps are
# therefore put so that a VDD strap crosses that row, with the VSS strap
# below it. M7 at 4.32 um and M8 at 6.4 um then spread that row's current
# into the mesh. M6 keeps 10.8 um, because a second pair in the 6 um north
# strip pushed its wires down to M2 and M4, which overflowed there.
# Straps over 1 um wide need 1.0 um between them on M8 and M9 once they run
# side by side for 1.8 um, and 2.0 um is the widest strap allowed there.
# An M6 strap pair takes 13 of the 169 tracks of its pitch (8%) and an M7 pair
# 23 of 67 (34%), which leaves about 3,200 M7 tracks over u_mem for its 2,412
# bus pins.

# layer  width  spacing  pitch  offset
set grid_straps {
  {M5    0.12   0.072    5.4    0.3}
  {M6    0.288  0.192    10.8   feed}
  {M7    0.544  0.256    4.32   2.0}
  {M8    2.0    1.2      6.4    4.0}
  {M9    2.0    1.2      40.0   4.0}
}
set grid_feed_instance u_link_x

# The V6 and V8 arrays of the grid generator break the via spacing rules
# unless their cut pitch is given.
set grid_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 0.078}
  {M7 M8}
  {M8 M9 0.114}
}
set macro_connects {
  {M5 M6}
}

# ----------------------------------------------------------------------------
# Partition buses
# ----------------------------------------------------------------------------
# Each bit runs on M6 and M7 over the partitions. The far bits (x and y of
# u_mem's east column, z and t of its west column) pass the memory
# partition's feedthrough repeater half way across it. A bit takes a
# repeater in the channel beside u_mem where its next piece runs farther than
# bus_piece_limit, and another in the channel beside its link pins where the
# rest of its way does too. In build s16 the pieces routed up to 1.5 times
# their span, and those of up to 160 um of span, vertical runs included,
# stayed under bus_slew_limit at SS.
set bus_memory         u_mem
set bus_pins           {spn_* ret_* ft_*}
set bus_repeater       BUFx6f_ASAP7_75t_L
set bus_piece_limit    160.0
set bus_far_piece_limit 320.0
set bus_site_margin    2.0
set bus_slew_limit     320.0

# The ECO stage puts one more repeater on each bus piece whose receiving pin
# reads more slew at SS than this (flow/bus_strip_eco.tcl), or more than this
# share of the pin's own limit in a partition's view. The views limit most bus
# inputs to about 305 ps, and some return inputs of the memory partition to
# 258.1 ps, where the flow read 257.7 ps and sign-off 266.3 ps (build of
# commit dc8bdae). In the release 1.1 build the flow's extraction read the
# worst piece at 477.9 ps and sign-off at 454.8 ps.
set bus_eco_slew        275.0
set bus_eco_limit_share 0.9

# The partitions' scan_en pins have view limits from 272 ps (memory partition)
# to 304 ps, so their top drivers aim lower than the bus pieces.
set scan_enable_slew   240.0

# A piece to or from a feedthrough pin stays whole, and its top repeater takes
# this master where the piece is over the aim.
set bus_eco_upsize     BUFx12f_ASAP7_75t_L
# Rounds of the choice: the routes of one round's edits move the slews of
# other pieces, which the next round takes (runs/bus_slew_eco.rst and the
# run record of release 1.2).
set bus_eco_rounds     3

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set routing_layers    {M2 M7}
set supply_top_layer  M9
set place_density     0.50

# Most of the top's wire is bus on M6 and M7, so placement estimates take
# the M6 values rather than the kit's mean over all layers, which is three
# times as resistive.
set signal_wire_layer M6

# M2 to M5 are only open in the channels and strips, where the cell pins
# are. Above the partitions M6 and M7 carry bus wires alone.
# layer  adjustment
set route_adjustments {
  M2     0.40
  M3     0.30
  M4     0.20
  M5     0.20
  M6     0.05
  M7     0.05
}

# A bus piece that found M2 free beside its repeaters ran on it for 321 um,
# at four times the resistance of M6, and reached 1.1 ns of slew. The
# channels keep only the share of M2 and M3 that the repeater pins need, so
# that the pieces climb to M6 and M7.
set route_region_adjustments {}
foreach {west east} {u_link_x u_link_y u_link_y u_mem u_mem u_link_z u_link_z u_link_t} {
  set channel_box [list [expr {[dict get $partition_x $west] + ($west eq "u_mem" ? $mem_width : $link_width)}] \
                     $south_strip [dict get $partition_x $east] [expr {$south_strip + $partition_height}]]
  foreach layer {M2 M3} {
    lappend route_region_adjustments [list $layer 0.80 {*}$channel_box]
  }
}

# The link partitions' means are aimed 10 ps later than the memory
# partition's at SS (master, offset at SS, offset at FF). The memory
# partition's tree is slower at FF against SS than the links' branches and
# trees: balanced at SS, its mean came 23 to 25 ps after theirs at FF, over the
# 20 ps limit (build fb4, flat run). The offset also moves slack from the
# return crossings (+73 ps) to the spinor crossings (-39 ps) and the scan
# inputs of u_link_x (-11 ps), which count from the unit's mean.
set clock_balance_offsets {hxu_link 10.0 0.0}

# ----------------------------------------------------------------------------
# Clock spine
# ----------------------------------------------------------------------------
# A spine along the south strip from the clock pin to the outer partition
# pins, a driver beside each partition clock pin, and taps on the top's
# register groups. The registers are reached through a delay chain, since
# they must arrive with the partitions' registers, behind trees of 220 to
# 310 ps.
set spine_buffer      BUFx24_ASAP7_75t_SL
set pin_buffer        BUFx8_ASAP7_75t_SL
set branch_buffer     BUFx16f_ASAP7_75t_SL
set tap_buffer        BUFx12_ASAP7_75t_SL

# A step of 110 um gives each arm of about 300 um three legs of 100 um. At
# 100 um the east arm (300.4 um) took four.
set spine_step        110.0
set spine_y           3.0
set pin_driver_drop   1.5
set branch_rise       1.0
set tap_gap           15.0
set tap_span          60.0
set register_reach    160.0
set leaf_sinks        8

# Pads: whole ones at SS, then the last one sized among trim_buffers. The
# first round counts a pad as 25 ps, longer than a BUFx4 in a chain (about
# 22 ps), so that no round overshoots. Later rounds use the measured delay.
set pad_buffer        BUFx4_ASAP7_75t_SL
set pad_step          25.0
set pad_rounds        6
set trim_buffers      {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L
                       BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}

# The ECO stage balances again on the routed top: cells that may replace a
# balance buffer, delay cells it may add, and its aims, which leave the flat
# check some room against the 20 ps and 100 ps limits.
set clock_balance_masters     {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L
                               BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_balance_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                               HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set clock_balance_spread      10.0
set clock_balance_window      90.0
set clock_balance_eco_rounds  4

# The repair on the routed top aims 30 ps over setup. The link ports' budget
# counts from the unit's mean clock arrival: the top's own timing takes one
# of its registers for it, which shares most of the launch's clock path, and
# flat timing a link partition's register, which shares less. The link valid
# outputs, gated by the reset register across the die, met the first by
# 7.8 ps and missed the second by 20.7 ps.
set eco_setup_margin  30

# Output budgets that the ECO stage's repair counts from the unit's mean
# arrival (flow/unit_mean_budgets.tcl): port pattern and maximum output
# delay in the func mode, as constraints/hxu_top_ports.sdc and
# constraints/hxu_top_func.sdc set them. With the 30 ps margin alone, the
# link outputs gated by the reset register still missed flat timing by
# 4.1 ps (build of commit 66647a4).
set unit_mean_outputs {
  {lnk_*_tx_valid lnk_*_tx_data[*] lnk_*_rx_credit}                          400
  {fab_wr_ready fab_rd_ready fab_rd_rvalid fab_rd_rdata[*] fab_evt_done
   fab_evt_link_reset[*] fab_evt_link_error}                                  550
  {scan_out[*]}                                                               550
}

# Chain k passes the partitions in this order, as the RTL wires it, and the
# top's own flops close it between u_link_t and scan_out[k].
set scan_partitions   {u_link_x u_link_y u_mem u_link_z u_link_t}
