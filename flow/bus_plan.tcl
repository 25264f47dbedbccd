# ============================================================================
# bus_plan.tcl: partition bus repeaters in the channels
# ============================================================================
# Sourced by detailed placement at a level that sets bus_memory.

source flow/bus_nets.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set memory [$block findInst $bus_memory]
if {$memory eq "NULL"} {
  error "bus plan: no instance $bus_memory"
}
set memory_box [$memory getBBox]
set memory_x0  [microns [$memory_box xMin]]
set memory_x1  [microns [$memory_box xMax]]
set memory_y1  [microns [$memory_box yMax]]

# The partition next to the memory partition on each side
set neighbour [dict create west "" east ""]
set gap       [dict create west 1e9 east 1e9]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $inst eq $memory} continue
  set box [$inst getBBox]
  if {[microns [$box xMax]] <= $memory_x0} {
    set side west
    set distance [expr {$memory_x0 - [microns [$box xMax]]}]
  } else {
    set side east
    set distance [expr {[microns [$box xMin]] - $memory_x1}]
  }
  if {$distance < [dict get $gap $side]} {
    dict set gap $side $distance
    dict set neighbour $side $inst
  }
}
set channel_x [dict create \
  west [expr {$memory_x0 - [dict get $gap west] / 2}] \
  east [expr {$memory_x1 + [dict get $gap east] / 2}]]

# ----------------------------------------------------------------------------
# Bus nets
# ----------------------------------------------------------------------------
# A bus bit is a net with exactly one pin on the memory partition, matching
# bus_pins, and one on a link partition.
set bits {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} continue
  lassign $iterms first second
  if {[$second getInst] eq $memory} {
    lassign [list $second $first] first second
  }
  if {[$first getInst] ne $memory || ![[[$second getInst] getMaster] isBlock] || ![bus_pin $first]} continue
  lassign [pin_centre $first]  memory_pin_x memory_pin_y
  lassign [pin_centre $second] link_pin_x link_pin_y
  set side [expr {$link_pin_x < $memory_x0 ? "west" : "east"}]
  set length [expr {abs($memory_pin_x - $link_pin_x) + abs($memory_pin_y - $link_pin_y)}]
  lappend bits [list $net [$second getInst] $side $memory_pin_x $memory_pin_y $link_pin_x $link_pin_y $length]
}
if {[llength $bits] == 0} {
  error "bus plan: no bus net between $bus_memory and a link partition"
}

# ----------------------------------------------------------------------------
# Repeater positions
# ----------------------------------------------------------------------------
# A bus whose partition is not next to the memory partition gets one repeater
# in the channel beside the memory partition, at a height between the band of
# the link bus pins, which the inner buses fill, and the band under the north
# edge, where the memory pins fan out. The memory piece may run anywhere
# between that height and the north edge, so the bits from the far slices
# take the lowest heights that keep the memory piece within bus_piece_limit.
# Giving them the highest ones squeezed the far bits of both outer buses into
# the top 45 um over u_mem, and the router detoured them by up to 150 um.
set top_pin_y 0.0
foreach bit $bits {
  set top_pin_y [expr {max($top_pin_y, [lindex $bit 6])}]
}
set band_high [expr {$memory_y1 - $macro_halo - $bus_edge_band}]
set band_low  [expr {$top_pin_y + $bus_band_clearance}]

set repeaters {}
foreach side {west east} {
  set crossing {}
  foreach bit $bits {
    lassign $bit net link bit_side memory_pin_x
    if {$bit_side eq $side && $link ne [dict get $neighbour $side]} {
      lappend crossing [list [expr {abs($memory_pin_x - [dict get $channel_x $side])}] $bit]
    }
  }
  set count [llength $crossing]
  set step  [expr {$count > 1 ? ($band_high - $band_low) / ($count - 1) : 0}]
  set rank  0
  foreach entry [lsort -real -increasing -index 0 $crossing] {
    lassign $entry distance bit
    set lowest [expr {$distance + [lindex $bit 4] - $bus_piece_limit + $bus_band_clearance}]
    set y [expr {max($band_high - $rank * $step, $lowest)}]
    lappend repeaters [list $bit [dict get $channel_x $side] $y]
    incr rank
  }
}

# A bus next to the memory partition has no channel on its way and runs
# without repeaters. North strip repeaters for its bits over bus_piece_limit
# made the router detour them by up to 200 um through the strip, and the
# channel beside u_mem overflowed on M2 and M4 when it took them.

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# Repairs leave every bus net alone, so that no buffer lands off the plan.
set report [open $build_dir/reports/bus_plan.rpt w]
puts $report [format "%-28s %-9s %-8s %9s %9s %9s %12s %12s" net link repeater length x y memory_piece link_piece]

set protected {}
foreach bit $bits {
  lappend protected [[lindex $bit 0] getName]
}

set planned [dict create]
foreach repeater $repeaters {
  lassign $repeater bit x y
  lassign $bit net link side memory_pin_x memory_pin_y link_pin_x link_pin_y length
  set name [$net getName]
  set buffer [insert_buffer -buffer_cell $bus_repeater -net [get_nets [sta_name $name]] -location [list $x $y] \
                -buffer_name bus_repeater -net_name bus_piece]
  foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend protected [[$iterm getNet] getName]
    }
  }
  set_dont_touch [get_cells [get_full_name $buffer]]
  set memory_piece [expr {abs($memory_pin_x - $x) + abs($memory_pin_y - $y)}]
  set link_piece   [expr {abs($link_pin_x - $x) + abs($link_pin_y - $y)}]
  dict set planned $name 1
  puts $report [format "%-28s %-9s %-8s %9.1f %9.2f %9.2f %12.1f %12.1f" $name [$link getName] channel $length \
                  $x $y $memory_piece $link_piece]
}
foreach bit $bits {
  lassign $bit net link side memory_pin_x memory_pin_y link_pin_x link_pin_y length
  if {![dict exists $planned [$net getName]]} {
    puts $report [format "%-28s %-9s %-8s %9.1f" [$net getName] [$link getName] none $length]
  }
}
close $report

foreach name [lsort -unique $protected] {
  set_dont_touch [get_nets [sta_name $name]]
}
puts "bus plan: [llength $bits] bus bits, [llength $repeaters] repeaters"
