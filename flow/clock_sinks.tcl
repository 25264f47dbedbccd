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
