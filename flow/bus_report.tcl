# ============================================================================
# bus_report.tcl: length and slew of every partition bus piece
# ============================================================================
# Sourced at a level that sets bus_memory, once the parasitics are estimated
# from the global routes or extracted from the detailed ones. The caller sets
# bus_report_stage and bus_route_kind (global_route or detailed_route).

source flow/bus_nets.tcl

set memory [$block findInst $bus_memory]

# ----------------------------------------------------------------------------
# Bits
# ----------------------------------------------------------------------------
# A bit whose chain ends anywhere but on a link partition has top logic in
# its path, which the bus plan does not allow.
set chains {}
set route_nets {}
set stray {}
foreach iterm [$memory getITerms] {
  if {![bus_pin $iterm] || [$iterm getNet] eq "NULL"} continue
  if {[feedthrough_partner $iterm] ne ""} continue
  lassign [bus_chain $iterm] nets far
  if {$far eq "" || ![[[$far getInst] getMaster] isBlock]} {
    lappend stray [[$iterm getMTerm] getName]
    continue
  }
  lappend chains [list $iterm $far $nets]
  foreach net $nets {
    lappend route_nets [sta_name [$net getName]]
  }
}
if {[llength $stray] > 0} {
  error "bus report: [llength $stray] bus bits of $bus_memory end off a link partition, e.g. [lindex $stray 0]"
}
if {[llength $chains] == 0} {
  error "bus report: no bus bit found on $bus_memory"
}

# ----------------------------------------------------------------------------
# Routed lengths
# ----------------------------------------------------------------------------
# The log stops repeating a message after a limit, so the lengths are read
# back from the file of the command.
set length_file $build_dir/reports/$bus_report_stage.bus_lengths.txt
report_wire_length -net [get_nets $route_nets] -$bus_route_kind -file $length_file
set route_length [dict create]
set lengths [open $length_file]
while {[gets $lengths line] >= 0} {
  if {[regexp {^(?:grt|drt):\s+(\S+)\s+([0-9.]+)\s+[0-9]+\s*$} $line -> name length]} {
    dict set route_length $name $length
  }
}
close $lengths

# ----------------------------------------------------------------------------
# Pieces
# ----------------------------------------------------------------------------
proc sta_pin {iterm} {
  get_pins [sta_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_kind {iterm} {
  set name [[$iterm getInst] getName]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return $name
  }
  regsub {^bus_repeater_([a-z]+).*$} $name {\1} kind
  return $kind
}

# Slews are the worst over the corners loaded, SS in every stage.
set pieces {}
set bits {}
foreach chain $chains {
  lassign $chain memory_pin link_pin nets
  set bit_length 0.0
  set bit_pieces {}
  foreach net $nets {
    set name [$net getName]
    if {![dict exists $route_length $name]} {
      error "bus report: no route length for $name"
    }
    set driver ""
    set receiver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        set receiver $iterm
      }
    }
    set length [dict get $route_length $name]
    set span   [expr {abs([lindex [pin_centre $driver] 0] - [lindex [pin_centre $receiver] 0]) +
                      abs([lindex [pin_centre $driver] 1] - [lindex [pin_centre $receiver] 1])}]
    set slew   [get_property [sta_pin $receiver] slew_max]
    lappend bit_pieces [list [pin_kind $driver] [pin_kind $receiver] $span $length $slew]
    set bit_length [expr {$bit_length + $length}]
  }
  if {[$memory_pin getIoType] eq "OUTPUT"} {
    lassign [list $memory_pin $link_pin] driver receiver
  } else {
    lassign [list $link_pin $memory_pin] driver receiver
    set bit_pieces [lreverse $bit_pieces]
  }
  set delay [expr {max([get_property [sta_pin $receiver] arrival_max_rise] -
                       [get_property [sta_pin $driver] arrival_max_rise],
                       [get_property [sta_pin $receiver] arrival_max_fall] -
                       [get_property [sta_pin $driver] arrival_max_fall])}]
  set slack [get_property [sta_pin $receiver] slack_max]
  set bit [list [[$link_pin getInst] getName] [[$memory_pin getMTerm] getName] [expr {[llength $nets] - 1}] \
             $bit_length $delay $slack]
  lappend bits $bit
  foreach piece $bit_pieces {
    lappend pieces [concat [lrange $bit 0 1] $piece]
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $build_dir/reports/$bus_report_stage.bus.rpt w]
puts $summary "Bus pieces of $bus_report_stage, lengths in um from the [string map {_ { }} $bus_route_kind]s, slews"
puts $summary "in ps at the receiving pin (worst corner, SS), slew limit $bus_slew_limit ps."
puts $summary ""
puts $summary [format "%-10s %-4s %5s %7s %7s %7s %9s %9s %7s %9s %9s" \
                 link kind bits channel link pieces longest "worst slew" over delay slack]
foreach link [lsort -unique [lmap bit $bits {lindex $bit 0}]] {
  foreach kind {spn ret} {
    set members {}
    foreach bit [lsearch -all -inline -index 0 $bits $link] {
      if {[string match ${kind}_* [lindex $bit 1]]} {
        lappend members [lindex $bit 1]
      }
    }
    set group {}
    foreach piece [lsearch -all -inline -index 0 $pieces $link] {
      if {[string match ${kind}_* [lindex $piece 1]]} {
        lappend group $piece
      }
    }
    set repeaters [dict create channel 0 link 0]
    foreach piece $group {
      if {[dict exists $repeaters [lindex $piece 2]]} {
        dict incr repeaters [lindex $piece 2]
      }
    }
    set over [llength [lmap piece $group {expr {[lindex $piece 6] > $bus_slew_limit ? 1 : [continue]}}]]
    set link_bits [lsearch -all -inline -index 0 $bits $link]
    set kind_bits [lmap bit $link_bits {expr {[string match ${kind}_* [lindex $bit 1]] ? $bit : [continue]}}]
    puts $summary [format "%-10s %-4s %5d %7d %7d %7d %9.1f %9.1f %7d %9.1f %9.1f" $link $kind \
                     [llength $members] [dict get $repeaters channel] \
                     [dict get $repeaters link] [llength $group] \
                     [tcl::mathfunc::max {*}[lmap piece $group {lindex $piece 5}]] \
                     [tcl::mathfunc::max {*}[lmap piece $group {lindex $piece 6}]] $over \
                     [tcl::mathfunc::max {*}[lmap bit $kind_bits {lindex $bit 4}]] \
                     [tcl::mathfunc::min {*}[lmap bit $kind_bits {lindex $bit 5}]]]
  }
}

# Pieces by length, from driver to receiver
puts $summary ""
puts $summary [format "%-12s %7s %9s %9s %9s" "length (um)" pieces "mean slew" "worst slew" over]
for {set low 0} {$low < 400} {incr low 25} {
  set band [lmap piece $pieces {expr {[lindex $piece 5] >= $low && [lindex $piece 5] < $low + 25 ? $piece : [continue]}}]
  if {[llength $band] == 0} continue
  set slews [lmap piece $band {lindex $piece 6}]
  puts $summary [format "%-12s %7d %9.1f %9.1f %9d" "$low-[expr {$low + 25}]" [llength $band] \
                   [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [tcl::mathfunc::max {*}$slews] \
                   [llength [lmap slew $slews {expr {$slew > $bus_slew_limit ? 1 : [continue]}}]]]
}

puts $summary ""
puts $summary "Worst pieces"
puts $summary [format "%-10s %-22s %-9s %-9s %9s %9s %9s" link pin driver receiver span length slew]
foreach piece [lrange [lsort -real -decreasing -index 6 $pieces] 0 19] {
  puts $summary [format "%-10s %-22s %-9s %-9s %9.1f %9.1f %9.1f" {*}$piece]
}
close $summary

# ----------------------------------------------------------------------------
# Every piece
# ----------------------------------------------------------------------------
set listing [open $build_dir/reports/$bus_report_stage.bus_pieces.rpt w]
puts $listing [format "%-10s %-22s %-9s %-9s %9s %9s %9s" link pin driver receiver span length slew]
foreach piece [lsort -index 1 [lsort -index 0 $pieces]] {
  puts $listing [format "%-10s %-22s %-9s %-9s %9.1f %9.1f %9.1f" {*}$piece]
}
close $listing
