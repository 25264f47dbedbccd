# ============================================================================
# bus_strip_eco.tcl: strip repeaters on far bus pieces that miss setup
# ============================================================================
# Sourced by the ECO stage at a level that sets bus_memory, once the clock
# branches are balanced and the routed database is extracted. Bus nets are
# held from repair (flow/bus_plan.tcl), so a far bit whose piece from the
# memory partition's pin to its channel repeater the router lengthened keeps
# its delay through every later stage: on the top of commit dfe4d31 one such
# piece ran 513 um for a 281 um span and missed setup by 11.7 ps. The north
# and south strips hold rows over the memory partition's pin edges. Each far
# piece whose receiving pin has less than the ECO's setup margin gets one
# repeater in the strip beside its memory pin, half way along the piece, and
# both halves are routed again. The repeaters carry the bus plan's names, so
# the bus report and the cell classes count them as bus repeaters.
source flow/bus_nets.tcl
source flow/eco_edit.tcl

set memory [$block findInst $bus_memory]
set memory_box [$memory getBBox]
set memory_y0 [microns [$memory_box yMin]]
set memory_y1 [microns [$memory_box yMax]]
set core_box  [$block getCoreArea]
set strip_north [expr {($memory_y1 + $macro_halo + [microns [$core_box yMax]]) / 2}]
set strip_south [expr {([microns [$core_box yMin]] + $memory_y0 - $macro_halo) / 2}]

# Far pieces: a held net from or to a memory bus pin, over the piece limit
# pin to pin, whose receiving pin misses the margin at SS
set strip_report [open $build_dir/reports/15_eco.strip.rpt w]
puts $strip_report [format "%-22s %-28s %8s %9s %s" memory_pin receiver span_um slack_ps strip]
set far {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [llength [$net getBTerms]] > 0} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} continue
  set memory_pin ""
  set driver ""
  foreach iterm $iterms {
    if {[$iterm getInst] eq $memory && [bus_pin $iterm]} {
      set memory_pin $iterm
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$memory_pin eq "" || $driver eq ""} continue
  set receiver [lindex [lsearch -all -inline -not -exact $iterms $driver] 0]
  set from [pin_centre $driver]
  set to   [pin_centre $receiver]
  set span [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  if {$span <= $bus_piece_limit} continue
  set receiver_name [expr {[$receiver getInst] eq $memory ?
                           "$bus_memory/[[$receiver getMTerm] getName]" :
                           "[[$receiver getInst] getName]/[[$receiver getMTerm] getName]"}]
  set slack [get_property [get_pins [sta_name $receiver_name]] slack_max]
  if {$slack >= $eco_setup_margin} continue
  set pin_y [lindex [pin_centre $memory_pin] 1]
  set side [expr {abs($pin_y - $memory_y1) < abs($pin_y - $memory_y0) ? "north" : "south"}]
  set x [expr {([lindex $from 0] + [lindex $to 0]) / 2}]
  set y [expr {$side eq "north" ? $strip_north : $strip_south}]
  lappend far [list $net $x $y [$driver getInst]]
  puts $strip_report [format "%-22s %-28s %8.1f %9.1f %s at (%.1f, %.1f)" \
                        [[$memory_pin getMTerm] getName] $receiver_name $span $slack $side $x $y]
}

if {[llength $far] == 0} {
  puts $strip_report "no far piece under the margin"
  close $strip_report
  puts "bus strip: no far piece under the margin"
} else {
  set locked [eco_edit_begin]
  set nets {}
  foreach entry $far {
    lassign $entry net x y driver
    set name [$net getName]
    unset_dont_touch [get_nets [sta_name $name]]

    # A piece from a channel repeater has a dont_touch driver, which the
    # buffer insertion refuses: it is released for the insertion alone.
    set held_driver [expr {![[$driver getMaster] isBlock] && [$driver isDoNotTouch]}]
    if {$held_driver} {
      unset_dont_touch [get_cells [sta_name [$driver getName]]]
    }
    set buffer [insert_buffer -buffer_cell $bus_repeater -net [get_nets [sta_name $name]] -location [list $x $y] \
                  -buffer_name bus_repeater_strip -net_name bus_piece_strip]
    if {$held_driver} {
      set_dont_touch [get_cells [sta_name [$driver getName]]]
    }
    set inst [$block findInst [get_full_name $buffer]]
    foreach iterm [$inst getITerms] {
      set piece [$iterm getNet]
      if {$piece ne "NULL" && [$piece getSigType] eq "SIGNAL"} {
        lappend nets $piece
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set_dont_touch [get_nets [sta_name [$net getName]]]
  }
  foreach inst [$block getInsts] {
    if {[string match bus_repeater_strip* [$inst getName]]} {
      set_dont_touch [get_cells [sta_name [$inst getName]]]
    }
  }
  eco_edit_end $locked $nets $strip_drc_file
  puts $strip_report "\n[llength $far] strip repeaters"
  close $strip_report
  puts "bus strip: [llength $far] strip repeaters"
}
