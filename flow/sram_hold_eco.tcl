# ============================================================================
# sram_hold_eco.tcl: hold delay at SRAM inputs on the routed database
# ============================================================================
# Sourced by the ECO stage at a level that sets sram_hold_margin, once the
# routed database is extracted. Sign-off's extraction reads the clock trunk
# to the memory partition's SRAMs slower than the flow's does, so that an SRAM
# input whose register is clocked from another branch reads less hold there
# than in the flow. Each SRAM input pin under sram_hold_margin at FF, whose
# setup slack at SS is at least sram_hold_setup_floor, gets a delay cell
# before it, a second one if it is still under the margin, and the new nets
# are routed.
source flow/eco_edit.tcl

set sram_hold_setup_floor 100.0
set sram_hold_cells       {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}

proc on_sram {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

if {![info exists sram_report_name]} {
  set sram_report_name 15_eco.sram_hold
}
set sram_report [open $build_dir/reports/$sram_report_name.rpt w]
puts $sram_report [format "%-64s %9s %9s %s" pin hold_ps setup_ps cells]
set sram_pins {}
foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 20000 -endpoint_path_count 1 \
                -slack_max $sram_hold_margin] {
  set pin [get_property $path endpoint]
  if {![on_sram $pin]} continue
  if {[get_property $pin slack_max] < $sram_hold_setup_floor} {
    puts $sram_report [format "%-64s %9.1f %9.1f %s" [get_full_name $pin] [get_property $path slack] \
                         [get_property $pin slack_max] "none: setup under the floor"]
    continue
  }
  lappend sram_pins [get_full_name $pin]
}

if {[llength $sram_pins] == 0} {
  puts $sram_report "no SRAM input under $sram_hold_margin ps"
  close $sram_report
  puts "sram hold: no SRAM input under the margin"
} else {
  set locked [eco_edit_begin]
  set nets {}
  set added 0
  foreach name $sram_pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set before [get_property $pin slack_min]
    set cells {}
    foreach master $sram_hold_cells {
      if {[get_property $pin slack_min] >= $sram_hold_margin} break
      set buffer [insert_buffer -buffer_cell $master -load_pins [list $pin] \
                    -buffer_name sram_hold -net_name sram_hold_net]
      lappend cells $master
      incr added
      set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend nets $net
        }
      }
    }
    puts $sram_report [format "%-64s %9.1f %9.1f %s, hold %.1f ps after" $name $before \
                         [get_property $pin slack_max] [join $cells " "] [get_property $pin slack_min]]
  }
  eco_edit_end $locked $nets $sram_drc_file
  puts $sram_report "\n$added delay cells at [llength $sram_pins] SRAM inputs under $sram_hold_margin ps"
  close $sram_report
  puts "sram hold: $added delay cells at [llength $sram_pins] SRAM inputs"
}
