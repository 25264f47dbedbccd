# ============================================================================
# bus_report.tcl: routed length and delay of each bus bit
# ============================================================================
# Sourced by global routing at a level that sets bus_memory, once the
# parasitics are estimated from the global routes.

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
set length_file $build_dir/reports/9_global_route.bus_lengths.txt
report_wire_length -net [get_nets $route_nets] -global_route -file $length_file
set route_length [dict create]
set lengths [open $length_file]
while {[gets $lengths line] >= 0} {
  if {[regexp {^grt:\s+(\S+)\s+([0-9.]+)\s+[0-9]+\s*$} $line -> name length]} {
    dict set route_length $name $length
  }
}
close $lengths

# ----------------------------------------------------------------------------
# Delay from driving pin to receiving pin
# ----------------------------------------------------------------------------
proc pin_arrivals {iterm} {
  set pin [get_pins [sta_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] [get_property $pin slack_max]
}

set rows {}
foreach chain $chains {
  lassign $chain memory_pin link_pin nets
  set length 0.0
  foreach net $nets {
    if {![dict exists $route_length [$net getName]]} {
      error "bus report: no global route for [$net getName]"
    }
    set length [expr {$length + [dict get $route_length [$net getName]]}]
  }
  if {[$memory_pin getIoType] eq "OUTPUT"} {
    lassign [list $memory_pin $link_pin] driver receiver
  } else {
    lassign [list $link_pin $memory_pin] driver receiver
  }
  lassign [pin_arrivals $driver]   driver_rise driver_fall
  lassign [pin_arrivals $receiver] receiver_rise receiver_fall slack
  set delay   [expr {max($receiver_rise - $driver_rise, $receiver_fall - $driver_fall)}]
  set arrival [expr {max($receiver_rise, $receiver_fall)}]
  set bus [[$link_pin getInst] getName]
  lappend rows [list $bus [[$memory_pin getMTerm] getName] [expr {[llength $nets] - 1}] $length $delay $arrival \
                  $slack]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $build_dir/reports/9_global_route.bus.rpt w]
puts $report [format "%-10s %-4s %6s %9s %9s %9s %9s %9s %9s  %-20s" \
                link kind bits shortest median longest delay arrival slack "slowest bit"]
foreach bus [lsort -unique [lmap row $rows {lindex $row 0}]] {
  foreach kind {spn ret} {
    set members {}
    foreach row [lsearch -all -inline -index 0 $rows $bus] {
      if {[string match ${kind}_* [lindex $row 1]]} {
        lappend members $row
      }
    }
    set lengths [lsort -real [lmap row $members {lindex $row 3}]]
    set count   [llength $lengths]
    set middle  [expr {$count / 2}]
    set median  [expr {$count % 2 ? [lindex $lengths $middle] :
                       ([lindex $lengths [expr {$middle - 1}]] + [lindex $lengths $middle]) / 2}]
    set slowest [lindex [lsort -real -decreasing -index 4 $members] 0]
    set latest  [lindex [lsort -real -decreasing -index 5 $members] 0]
    set tightest [lindex [lsort -real -index 6 $members] 0]
    puts $report [format "%-10s %-4s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %-20s" $bus $kind $count \
                    [lindex $lengths 0] $median [lindex $lengths end] [lindex $slowest 4] [lindex $latest 5] \
                    [lindex $tightest 6] [lindex $slowest 1]]
  }
}
puts $report ""
puts $report "Lengths in um from the global routes. Delay in ps at ss from the driving to the receiving"
puts $report "pin, arrival at the receiving pin from the clock edge, ideal clocks."
puts $report ""
puts $report [format "%-10s %-22s %9s %9s %9s %9s %9s" link pin repeaters length delay arrival slack]
foreach row [lsort -index 0 $rows] {
  puts $report [format "%-10s %-22s %9d %9.1f %9.1f %9.1f %9.1f" {*}$row]
}
close $report
