# ============================================================================
# slew_split_eco.tcl: a repeater halfway along each net over its slew limit
# ============================================================================
# Sourced by the ECO stage once its repairs are done, on extracted wires. The
# routed repair can leave a long net over its slew limit where its far loads
# include a hold cell that the repair put beside an SRAM: on the memory
# partition an INVx5 in the south drove two SRAM data inputs and a hold cell
# 70 um north of it, at 345 ps against 320 ps. Each net with an input pin over
# the limit at any corner gets a repeater halfway between its driver and the
# centre of its loads, which takes all the loads, and the nets are routed
# again. Sets slew_split_nets to the number of nets split.

source flow/eco_edit.tcl

set slew_split_cell BUFx4_ASAP7_75t_L

proc slew_split_centre {iterm} {
  set box [$iterm getBBox]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
}

proc slew_violator_pins {report_file} {
  report_check_types -max_slew -violators > $report_file
  set stream [open $report_file]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  lsort -unique $pins
}

proc slew_split {report_file drc_file} {
  global slew_split_cell
  set block [ord::get_db_block]
  set split_nets {}
  foreach name [slew_violator_pins $report_file] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [lsearch -exact $split_nets $net] >= 0} continue
    lappend split_nets $net
  }
  if {[llength $split_nets] == 0} {
    return 0
  }
  set locked [eco_edit_begin]
  set nets {}
  foreach net $split_nets {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [slew_split_centre $iterm]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [slew_split_centre $iterm]
      }
    }
    if {$driver eq {} || [llength $loads] == 0} continue
    set lx 0.0
    set ly 0.0
    foreach point $loads {
      set lx [expr {$lx + [lindex $point 0]}]
      set ly [expr {$ly + [lindex $point 1]}]
    }
    set x [expr {([lindex $driver 0] + $lx / [llength $loads]) / 2.0}]
    set y [expr {([lindex $driver 1] + $ly / [llength $loads]) / 2.0}]
    set buffer [insert_buffer -buffer_cell $slew_split_cell \
                  -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
                  -location [list $x $y] -buffer_name slew_split -net_name slew_split_net]
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      set touched [$iterm getNet]
      if {$touched ne "NULL" && [$touched getSigType] eq "SIGNAL"} {
        lappend nets $touched
      }
    }
    puts [format "slew split: %s at %.2f %.2f on %s" [get_full_name $buffer] $x $y [$net getName]]
  }
  eco_edit_end $locked $nets $drc_file
  llength $split_nets
}
