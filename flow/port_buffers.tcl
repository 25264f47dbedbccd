# ============================================================================
# port_buffers.tcl: a buffer of its own at every switching input port
# ============================================================================
# The clock repair stage gives each switching port a buffer. The setup repair
# of later stages may remove that buffer, or a hold cell that had taken its
# place, and leave the port driving logic. unbuffered_inputs lists the input
# ports whose net reaches any cell other than a buffer or a hold cell;
# buffer_inputs gives each of them a buffer beside its pin. The clock ports
# and scan_en, which case analysis holds in every mode, are left out, as the
# clock repair stage leaves them.

set port_buffer_cell   BUFx2_ASAP7_75t_L
set port_buffer_exempt {scan_en}

proc port_buffer_like {master} {
  regexp {^(BUFx|HB[1-4]xp)} [$master getName]
}

proc unbuffered_inputs {} {
  global port_buffer_exempt
  set clock_ports $port_buffer_exempt
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![port_buffer_like [[$iterm getInst] getMaster]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# Returns the nets that the new buffers touch.
proc buffer_inputs {bterms} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set nets {}
  foreach bterm $bterms {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
    set name [$bterm getName]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell \
                  -net [get_nets [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]] \
                  -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net]
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
    puts "port buffer: $name gets [get_full_name $buffer]"
  }
  return $nets
}
