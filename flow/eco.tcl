# ============================================================================
# eco.tcl: timing repair on the routed database, with extracted parasitics
# ============================================================================
# The repairs before routing time estimated wires. On the memory partition's
# first route, setup at the input ports read 25 ps worse once extracted, and
# hold 5 ps worse, than at the global route. This stage repairs on extracted
# parasitics, routes the changed nets again and extracts again, round by round,
# and takes back a round that ends worse. A partition that meets its margins
# leaves the stage unchanged.
source flow/common.tcl
source flow/backend.tcl
load_backend_stage 15_antenna

lassign $routing_layers bottom_layer top_layer
set rules_file $kit_dir/rcx_patterns.rules
set drc_file   $build_dir/reports/15_eco.drc.rpt
file delete $drc_file

source tools/routed_repair.tcl
source flow/eco_edit.tcl
source flow/port_buffers.tcl
source flow/slew_split_eco.tcl

proc extract_for_timing {} {
  global build_dir corners rules_file
  extract_parasitics -ext_model_file $rules_file
  write_spef $build_dir/15_eco.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/15_eco.spef
  }
  read_constraints_on_wires
}

# ----------------------------------------------------------------------------
# Partition clock balance
# ----------------------------------------------------------------------------
if {[info exists partition_views]} {
  source flow/clock_balance_eco.tcl
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------
extract_for_timing
set before_setup [worst_slack -max -corner ss]
set before_hold  [worst_slack -min -corner ff]
puts [format "eco: before, setup %.1f ps at ss, hold %.1f ps at ff" $before_setup $before_hold]

# ----------------------------------------------------------------------------
# Far bus pieces
# ----------------------------------------------------------------------------
set strip_drc_file $build_dir/reports/15_eco.strip.drc.rpt
file delete {*}[glob -nocomplain $build_dir/reports/15_eco.strip*.drc.rpt]
if {[info exists bus_memory]} {
  source flow/bus_strip_eco.tcl
  extract_for_timing
  puts [format "eco: after strip repeaters, setup %.1f ps at ss, hold %.1f ps at ff" \
          [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
}

# ----------------------------------------------------------------------------
# Hold cells on paths that miss setup
# ----------------------------------------------------------------------------
set trim_drc_file $build_dir/reports/15_eco.hold_trim.drc.rpt
file delete $trim_drc_file
source flow/hold_trim_eco.tcl
extract_for_timing
puts [format "eco: after hold trim, setup %.1f ps at ss, hold %.1f ps at ff" \
        [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# ----------------------------------------------------------------------------
# Hold at SRAM inputs
# ----------------------------------------------------------------------------
set sram_drc_file $build_dir/reports/15_eco.sram_hold.drc.rpt
file delete $sram_drc_file
if {[info exists sram_hold_margin]} {
  source flow/sram_hold_eco.tcl
  extract_for_timing
  puts [format "eco: after SRAM hold cells, setup %.1f ps at ss, hold %.1f ps at ff" \
          [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# At a level with partitions, the output budgets that count from the mean
# arrival are counted from the unit's mean for the repair
# (flow/unit_mean_budgets.tcl) and set back after it.
set repair_setup [worst_slack -max -corner ss]
set repair_hold  [worst_slack -min -corner ff]
if {[info exists unit_mean_outputs]} {
  source flow/unit_mean_budgets.tcl
  tighten_output_budgets ss
  set repair_setup [worst_slack -max -corner ss]
  puts [format "eco: setup %.1f ps at ss with the unit's mean" $repair_setup]
}
if {$repair_setup < $eco_setup_margin || $repair_hold < $eco_hold_margin} {
  routed_repair $eco_setup_margin $eco_hold_margin $rules_file \
    [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
          -droute_end_iter $route_iterations -output_drc $drc_file]
} else {
  puts "eco: margins met, nothing to repair"
}
if {[info exists unit_mean_outputs]} {
  restore_output_budgets
}

# The routed repair adds and sizes cells for its own 12 ps of hold, and so
# undoes part of the margins above, which stand for sign-off's other reference
# register and later SRAM clocks. A level that sets eco_margins_again takes
# both passes once more after the repair.
if {[info exists eco_margins_again] && $eco_margins_again} {
  extract_for_timing
  set trim_drc_file $build_dir/reports/15_eco.hold_trim_again.drc.rpt
  file delete $trim_drc_file
  source flow/hold_trim_eco.tcl
  extract_for_timing
  # The routing of each pass's delay cells can move other SRAM inputs under
  # the margin, so the SRAM pass runs until one finds none, three at most.
  if {[info exists sram_hold_margin]} {
    for {set sram_round 1} {$sram_round <= 3} {incr sram_round} {
      extract_for_timing
      set sram_report_name 15_eco.sram_hold_again$sram_round
      set sram_drc_file $build_dir/reports/$sram_report_name.drc.rpt
      file delete $sram_drc_file
      source flow/sram_hold_eco.tcl
      if {[llength $sram_pins] == 0} break
    }
  }
  puts "eco: hold trim and SRAM hold cells again after the repair"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The routed repair may remove a port's buffer (flow/port_buffers.tcl).
set port_drc_file $build_dir/reports/15_eco.port_buffers.drc.rpt
file delete $port_drc_file
set unbuffered [unbuffered_inputs]
if {[llength $unbuffered] > 0} {
  set locked [eco_edit_begin]
  set nets [buffer_inputs $unbuffered]
  eco_edit_end $locked $nets $port_drc_file
}
puts "eco: [llength $unbuffered] input ports buffered again"

# ----------------------------------------------------------------------------
# Nets over the slew limit
# ----------------------------------------------------------------------------
# The routed repair can leave a long net over its slew limit
# (flow/slew_split_eco.tcl).
extract_for_timing
set slew_drc_file $build_dir/reports/15_eco.slew_split.drc.rpt
file delete $slew_drc_file
set slew_split_nets [slew_split $build_dir/reports/15_eco.slew_split.rpt $slew_drc_file]
puts "eco: $slew_split_nets nets over the slew limit split"

# ----------------------------------------------------------------------------
# Timing after, router markers and antennas
# ----------------------------------------------------------------------------
extract_for_timing
set after_setup [worst_slack -max -corner ss]
set after_hold  [worst_slack -min -corner ff]
puts [format "eco: after, setup %.1f ps at ss, hold %.1f ps at ff" $after_setup $after_hold]

set summary [open $build_dir/reports/15_eco.rpt w]
puts $summary [format "%-32s %10s %10s" "" before after]
puts $summary [format "%-32s %10.1f %10.1f" "setup wns ss (ps)" $before_setup $after_setup]
puts $summary [format "%-32s %10.1f %10.1f" "hold wns ff (ps)" $before_hold $after_hold]
close $summary

set markers 0
foreach file [list $drc_file {*}[glob -nocomplain $build_dir/reports/15_eco.hold_trim*.drc.rpt] \
                 {*}[glob -nocomplain $build_dir/reports/15_eco.sram_hold*.drc.rpt] \
                 {*}[glob -nocomplain $build_dir/reports/15_eco.strip*.drc.rpt] \
                 {*}[glob -nocomplain $build_dir/reports/15_eco.port_buffers.drc.rpt] \
                 {*}[glob -nocomplain $build_dir/reports/15_eco.slew_split.drc.rpt]] {
  if {[file exists $file]} {
    set stream [open $file]
    incr markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
}
set antennas [check_antennas -report_file $build_dir/reports/15_eco.antenna.rpt]
save_checked_stage 15_eco "router markers and antennas" [expr {$markers + $antennas}] $drc_file
