# ============================================================================
# backend.tcl: settings and hand-over of the stages after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A tree over the limits stops the flow. One over the budgets of a partition
# is reported, and the top must then make up the difference.
set clock_wire_layer  M5
set clock_layers      {M4 M5}
set insertion_budget  300
set skew_budget       60
set insertion_limit   595
set skew_limit        100
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set macro_clock_buffer BUFx12_ASAP7_75t_SL
set clock_tree_options {}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold inside a block reads a few ps worse in flat timing than alone, so the
# block keeps 5 ps of hold slack for it.
set hold_margin       5
set route_setup_margin 10

# The repair on the routed database aims at these, unless the level sets its
# own. On the memory partition, sign-off's own extraction read hold 3.3 ps
# worse than the flow's and setup 7 ps better.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 5
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 8
}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
set route_iterations  64
set filler_masters    {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Stage hand-over
# ----------------------------------------------------------------------------
# Every stage after the tree reads the constraints with clock_tree_built set,
# so that the port budgets count from the mean arrival of the built tree.
# read_constraints sources the kit's wire values, so the clock layer follows.
proc load_backend_stage {stage {tree_built 1}} {
  global routing_layers clock_layers clock_wire_layer
  set ::clock_tree_built $tree_built
  load_stage $stage

  lassign $routing_layers bottom_layer top_layer
  set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_layers -]
  set_wire_rc -clock -layer $clock_wire_layer
  if {[info exists ::signal_wire_layer]} {
    set_wire_rc -signal -layer $::signal_wire_layer
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# The port budgets count from a register that the constraints choose by its
# clock arrival as they are read. Read with the database alone, they saw the
# tree without its wires and chose a register 20 to 28 ps off the memory
# partition's extracted mean, where sign-off, which reads them on its own
# extraction, chose another. A stage reads them again once its wires are
# estimated or extracted.
proc read_constraints_on_wires {} {
  global clock_wire_layer
  read_constraints
  set_wire_rc -clock -layer $clock_wire_layer
  if {[info exists ::signal_wire_layer]} {
    set_wire_rc -signal -layer $::signal_wire_layer
  }
  set_propagated_clock [all_clocks]
}

# A stage whose check finds faults keeps its database under another name, so
# that make never takes it for a clean one.
proc save_checked_stage {stage what count detail} {
  global build_dir
  set summary [open $build_dir/reports/$stage.count.rpt w]
  puts $summary [format "%-32s %d" $what $count]
  close $summary
  if {$count > 0} {
    write_db $build_dir/$stage.failed.odb
    error "$stage: $count $what, see $detail"
  }
  save_stage $stage
}

# Slack, tree and worst paths of a saved stage
proc write_stage_reports {stage} {
  global build_dir
  set summary [open $build_dir/reports/$stage.rpt w]
  puts $summary [format "%-32s %s"   "stage"             $stage]
  puts $summary [format "%-32s %d"   "instances"         [llength [[ord::get_db_block] getInsts]]]
  puts $summary [format "%-32s %.1f" "setup wns ss (ps)" [worst_slack -max -corner ss]]
  puts $summary [format "%-32s %.1f" "setup tns ss (ps)" [total_negative_slack -max -corner ss]]
  puts $summary [format "%-32s %.1f" "hold wns ff (ps)"  [worst_slack -min -corner ff]]
  puts $summary [format "%-32s %.1f" "hold tns ff (ps)"  [total_negative_slack -min -corner ff]]
  close $summary
  report_clock_tree $build_dir/reports/$stage.tree.rpt
  report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $build_dir/reports/$stage.setup_ss.rpt
  report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $build_dir/reports/$stage.hold_ff.rpt
}

# Register and SRAM clock pins, with their late arrival at the slow corner.
# Insertion delay and skew are taken over these, ICG pins left out. A
# partition's clock pin is listed apart: its registers lie behind its own tree,
# which the flat timing measures. Returns 1 if the tree keeps the limits.
proc report_clock_tree {file} {
  global insertion_budget skew_budget insertion_limit skew_limit macro_masters
  set sinks {}
  set partition_pins {}
  foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_macro]} continue
    set is_partition [expr {[get_property [get_property $inst liberty_cell] name] ni $macro_masters}]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[llength [get_property $pin clocks]] > 0} {
        if {$is_partition} {
          lappend partition_pins $pin
        } else {
          lappend sinks $pin
        }
      }
    }
  }

  # A partition's timing view is a register to the timer
  set partition_names [lmap pin $partition_pins {get_full_name $pin}]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $partition_names} {
      lappend sinks $pin
    }
  }
  set latest  -1e30
  set earliest 1e30
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "clock tree: no arrival at [get_full_name $pin]"
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]

  set report [open $file w]
  puts $report [format "%-32s %d" "clock sinks" [llength $sinks]]
  puts $report [format "%-32s %.1f  %s" "insertion delay max ss (ps)" $latest $latest_pin]
  puts $report [format "%-32s %.1f  %s" "insertion delay min ss (ps)" $earliest $earliest_pin]
  puts $report [format "%-32s %.1f" "skew ss (ps)" $skew]
  puts $report [format "%-32s %d / %d" "budgets (ps)" $insertion_budget $skew_budget]
  puts $report [format "%-32s %d / %d" "limits (ps)" $insertion_limit $skew_limit]
  foreach pin $partition_pins {
    puts $report [format "%-32s %.1f  %s" "partition clock pin ss (ps)" [get_property $pin arrival_max_rise] \
      [get_full_name $pin]]
  }
  if {$latest > $insertion_budget || $skew > $skew_budget} {
    puts $report "over the partition budgets"
  }
  close $report

  expr {$latest <= $insertion_limit && $skew <= $skew_limit}
}
