# ============================================================================
# clock_sinks.tcl: clock sink pins and their arrivals
# ============================================================================

# Flop clock pins without the clock gates, and every clock pin of a macro.
# The write clocks of the register files are no register clock pins to the
# timer, so the macros' pins are taken from their Liberty clock flags.
proc clock_sinks {} {
  global macro_masters
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set kind [expr {[get_property $cell ref_name] in $macro_masters ? "macro" : "flop"}]
    dict set sinks [get_full_name $pin] [list $pin $kind 1]
  }
  foreach master $macro_masters {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[get_property $pin is_clock] && ![dict exists $sinks $name]} {
          dict set sinks $name [list $pin macro 0]
        }
      }
    }
  }
  return $sinks
}

# Late arrival of the clock's rising edge, as a rise at the pin
proc late_rise_arrival {pin corner clock_name} {
  set text ""
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return $late
}

# Earliest and latest arrival over every sink of a partition, and the mean
# over its flops, counted from its clock port, per corner. The top balances
# its branches on these.
proc write_clock_sink_file {file clock_name corners} {
  set port [get_ports $clock_name]
  set sinks [clock_sinks]
  if {[dict size $sinks] == 0} {
    error "clock sinks: none found"
  }
  set stream [open $file w]
  puts $stream [join {corner port sinks earliest mean latest earliest_pin latest_pin} "\t"]
  foreach corner $corners {
    set origin [late_rise_arrival $port $corner $clock_name]
    if {$origin eq ""} {
      error "clock sinks: no arrival at the port $clock_name at $corner"
    }
    set total 0.0
    set flops 0
    set earliest ""
    set latest ""
    dict for {name info} $sinks {
      set arrival [late_rise_arrival [lindex $info 0] $corner $clock_name]
      if {$arrival eq ""} {
        error "clock sinks: no arrival at $name at $corner"
      }
      set arrival [expr {$arrival - $origin}]
      if {[lindex $info 1] eq "flop"} {
        set total [expr {$total + $arrival}]
        incr flops
      }
      if {$earliest eq "" || $arrival < $earliest} {
        lassign [list $arrival $name] earliest earliest_pin
      }
      if {$latest eq "" || $arrival > $latest} {
        lassign [list $arrival $name] latest latest_pin
      }
    }
    if {$flops == 0} {
      error "clock sinks: no flops"
    }
    set mean [expr {$total / $flops}]
    puts $stream [join [list $corner [format %.1f $origin] [dict size $sinks] [format %.1f $earliest] \
      [format %.1f $mean] [format %.1f $latest] $earliest_pin $latest_pin] "\t"]
  }
  close $stream
}
