# ============================================================================
# bus_plan.tcl: partition bus repeaters in the channels
# ============================================================================
# Sourced by detailed placement at a level that sets bus_memory.

source flow/bus_nets.tcl

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------
set memory [$block findInst $bus_memory]
if {$memory eq "NULL"} {
  error "bus plan: no instance $bus_memory"
}
set memory_box [$memory getBBox]
set memory_x0  [microns [$memory_box xMin]]
set memory_x1  [microns [$memory_box xMax]]
set memory_y0  [microns [$memory_box yMin]]
set memory_y1  [microns [$memory_box yMax]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list $inst [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set partitions [lsort -real -index 1 $partitions]

# Centre of the channel on the given side (-1 west, 1 east) of a partition
proc channel_beside {inst side} {
  global partitions
  set index [lsearch -index 0 $partitions $inst]
  set next  [lindex $partitions [expr {$index + $side}]]
  if {$side < 0} {
    expr {([lindex $next 2] + [lindex $partitions $index 1]) / 2}
  } else {
    expr {([lindex $partitions $index 2] + [lindex $next 1]) / 2}
  }
}

# Channel rows open to the top's cells, inside the partitions' halo
set channel_low [expr {$memory_y0 + $macro_halo + $bus_site_margin}]
set channel_top [expr {$memory_y1 - $macro_halo - $bus_site_margin}]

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
  if {[$first getInst] ne $memory || [$second getInst] eq $memory || ![[[$second getInst] getMaster] isBlock] ||
      ![bus_pin $first]} continue
  set side [expr {[microns [[[$second getInst] getBBox] xMax]] <= $memory_x0 ? -1 : 1}]
  lappend bits [dict create net $net link [$second getInst] side $side \
                  memory_port [[$first getMTerm] getName] link_port [[$second getMTerm] getName] \
                  memory_driven [expr {[$first getIoType] eq "OUTPUT"}] memory_pin [pin_centre $first] \
                  link_pin [pin_centre $second] channel_x [channel_beside $memory $side] \
                  link_channel_x [channel_beside [$second getInst] [expr {-$side}]] sites {}]
}
if {[llength $bits] == 0} {
  error "bus plan: no bus net between $bus_memory and a link partition"
}

# The far bits' first or last piece runs from a bus pin of the memory
# partition to its feedthrough pin, both on u_mem. The partition's own
# floorplan keeps it within the piece limit, so it takes no repeater.
set feedthrough_pieces {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} continue
  lassign $iterms first second
  if {[$first getInst] ne $memory || [$second getInst] ne $memory} continue
  if {[$first getIoType] ne "OUTPUT"} {
    lassign [list $second $first] first second
  }
  lappend feedthrough_pieces [list $net $first $second]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Spreads the sites of each channel over the bits' feasible heights. Bits
# are ranked by the middle of their range and each takes its rank's share of
# it, so that the repeaters keep the order of their wires.
proc spread {entries} {
  set placed {}
  foreach channel [lsort -unique [lmap entry $entries {lindex $entry 1}]] {
    set members [lsearch -all -inline -index 1 $entries $channel]
    set count   [llength $members]
    set rank    0
    foreach entry [lsort -real -index 3 [lmap entry $members {
        lassign $entry index - low high
        list $index $low $high [expr {($low + $high) / 2}]}]] {
      lassign $entry index low high
      set share [expr {$count > 1 ? double($rank) / ($count - 1) : 0.5}]
      lappend placed $index [expr {$low + $share * ($high - $low)}]
      incr rank
    }
  }
  return $placed
}

# ----------------------------------------------------------------------------
# Repeater sites
# ----------------------------------------------------------------------------
# Each piece between two drivers stays within bus_piece_limit pin to pin,
# vertical runs included. A bit takes a repeater in the channel beside
# u_mem if it runs farther than that, and a second one in the channel beside
# its own link pins if the rest of its way still does.
set limit $bus_piece_limit

# Adds a site of the given kind, in the channel named by the bit's key, to
# every bit whose last driver is still too far from its link pin. The site
# must be within the limit of that driver, and of the link pin too where
# it can, or must, be: the last kind of site leaves no bit over the limit.
# A bit that no channel site brings within the limit of its memory pin is
# listed, since only a site over u_mem could serve it. It takes a site within
# bus_far_piece_limit instead: held to the channel top, those bits crowded the
# band under the north edge, and the router detoured them by up to 370 um.
proc add_sites {kind key last} {
  global bits limit channel_low channel_top out_of_reach bus_far_piece_limit
  set entries {}
  for {set index 0} {$index < [llength $bits]} {incr index} {
    set bit [lindex $bits $index]
    set from [expr {[llength [dict get $bit sites]] ? [lrange [lindex [dict get $bit sites] end] 1 2] :
                    [dict get $bit memory_pin]}]
    set link_pin [dict get $bit link_pin]
    if {[distance $from $link_pin] <= $limit} continue
    set x [dict get $bit $key]
    set low    [expr {max($channel_low, [lindex $from 1] - ($limit - abs([lindex $from 0] - $x)))}]
    set high   [expr {min($channel_top, [lindex $from 1])}]
    set direct [expr {[lindex $link_pin 1] + $limit - abs($x - [lindex $link_pin 0])}]
    if {$direct >= $low || $last} {
      set high [expr {min($high, $direct)}]
    }
    if {$low > $high && !$last && $low > $channel_top} {
      lappend out_of_reach [dict get $bit memory_port]
      set low [expr {min($channel_top,
                         max($channel_low, [lindex $from 1] - ($bus_far_piece_limit - abs([lindex $from 0] - $x))))}]
      set high $channel_top
    }
    if {$low > $high} {
      error "bus plan: [[dict get $bit net] getName] finds no $kind site within $limit um"
    }
    lappend entries [list $index $x $low $high]
  }
  foreach {index y} [spread $entries] {
    set bit [lindex $bits $index]
    dict lappend bit sites [list $kind [dict get $bit $key] $y]
    lset bits $index $bit
  }
}

set out_of_reach {}
add_sites channel channel_x      0
add_sites link    link_channel_x 1

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# Each repeater goes in right after the driver of the original net, which
# keeps the receiving pin, so the chain is built from the driving end. A
# repeater is marked don't-touch only once its bit is complete, since the
# next one is inserted after it. Repairs then leave every bus net alone, so
# that no buffer lands off the plan.
# The report lists every bit from the memory end, and the partitions' port
# loads are generated from it (flow/bus_loads.py).
set report [open $build_dir/reports/bus_plan.rpt w]
puts $report [format "%-22s %-9s %-20s %-7s %9s %-14s %s" memory_pin link link_pin driver length sites pieces]

set protected {}
set count [dict create channel 0 link 0]
foreach bit $bits {
  set net  [dict get $bit net]
  set name [$net getName]
  lappend protected $name
  set sites [dict get $bit sites]
  set order [expr {[dict get $bit memory_driven] ? $sites : [lreverse $sites]}]
  set buffers {}
  foreach site $order {
    lassign $site kind x y
    set buffer [insert_buffer -buffer_cell $bus_repeater -net [get_nets [sta_name $name]] -location [list $x $y] \
                  -buffer_name bus_repeater_$kind -net_name bus_piece]
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend protected [[$iterm getNet] getName]
      }
    }
    lappend buffers [get_full_name $buffer]
    dict incr count $kind
  }
  foreach buffer $buffers {
    set_dont_touch [get_cells $buffer]
  }

  set points [concat [list [dict get $bit memory_pin]] [lmap site $sites {lrange $site 1 2}] \
                [list [dict get $bit link_pin]]]
  set pieces {}
  for {set piece 1} {$piece < [llength $points]} {incr piece} {
    lappend pieces [format %.1f [distance [lindex $points [expr {$piece - 1}]] [lindex $points $piece]]]
  }
  puts $report [format "%-22s %-9s %-20s %-7s %9.1f %-14s %s" [dict get $bit memory_port] \
                  [[dict get $bit link] getName] [dict get $bit link_port] \
                  [expr {[dict get $bit memory_driven] ? "memory" : "link"}] \
                  [distance [dict get $bit memory_pin] [dict get $bit link_pin]] \
                  [expr {[llength $sites] ? [join [lmap site $sites {lindex $site 0}] ,] : "none"}] $pieces]
}
foreach piece $feedthrough_pieces {
  lassign $piece net driver receiver
  lappend protected [$net getName]
  set length [distance [pin_centre $driver] [pin_centre $receiver]]
  puts $report [format "%-22s %-9s %-20s %-7s %9.1f %-14s %s" [[$driver getMTerm] getName] $bus_memory \
                  [[$receiver getMTerm] getName] memory $length none [format %.1f $length]]
}
close $report

foreach name [lsort -unique $protected] {
  set_dont_touch [get_nets [sta_name $name]]
}
puts "bus plan: [llength $bits] bus bits, [llength $feedthrough_pieces] pieces to feedthrough pins, [dict get $count channel] repeaters beside $bus_memory,\
      [dict get $count link] beside the link pins, [llength $out_of_reach] bits out of reach of the channels"
