# ============================================================================
# hold_trim_eco.tcl: faster hold cells on paths that miss setup
# ============================================================================
# Sourced by the ECO stage on the extracted database. Hold repair before
# routing pads a path for the clocks that it estimated, and the repair on the
# routed database only adds and sizes for setup, so an input path can keep
# hold cells that it no longer needs and miss setup by a few ps (the memory
# partition's wr_data[301]: 6 hold cells, -1.8 ps at SS in sign-off). On each
# path under the setup margin, each hold cell is tried as every faster master
# no wider than itself, and the one that gains most setup while the end keeps
# its hold margin is kept. The nets of the swapped cells are routed again.
source flow/eco_edit.tcl

# Masters that a hold cell is tried as, each no wider than the cell
set hold_trim_paths   500
set hold_trim_port_paths 2000
set hold_trim_masters {HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L
                       HB3xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L}

proc cell_width {master_name} {
  [[ord::get_db] findMaster $master_name] getWidth
}

# Paths from input ports may be trimmed up to a margin of their own
# (hold_trim_port_margin): their budgets count from a reference register,
# which the flow, with every corner loaded, chooses nearest the mean arrival
# over all corners, and sign-off, one corner a session, nearest the mean of
# its corner.
if {![info exists hold_trim_port_margin]} {
  set hold_trim_port_margin $eco_setup_margin
}
proc trim_margin {path} {
  global eco_setup_margin hold_trim_port_margin
  if {[[get_property $path startpoint] is_top_level_port]} {
    return $hold_trim_port_margin
  }
  return $eco_setup_margin
}

# Ends under their margin at SS, worst first, and then those of the paths
# from input ports under their own margin
set trim_paths [find_timing_paths -path_delay max -corner ss -group_path_count $hold_trim_paths \
                  -endpoint_path_count 1 -slack_max $eco_setup_margin]
if {$hold_trim_port_margin > $eco_setup_margin} {
  set ends {}
  foreach path $trim_paths {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner ss \
                  -group_path_count $hold_trim_port_paths -endpoint_path_count 1 -slack_max $hold_trim_port_margin] {
    if {![dict exists $ends [get_full_name [get_property $path endpoint]]]} {
      lappend trim_paths $path
    }
  }
}
set trim_report [open $build_dir/reports/15_eco.hold_trim.rpt w]
puts $trim_report [format "%-44s %-22s %-44s %9s %9s" end cell master setup_ps hold_ps]

set swapped {}
foreach path $trim_paths {
  set margin [trim_margin $path]
  set end_pin [get_property $path endpoint]
  set end_name [get_full_name $end_pin]
  set hold_cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[string match hold* [get_full_name $cell]]} {
      lappend hold_cells [list $cell $pin]
    }
  }

  # The hold slack through a cell's output covers every end that it reaches.
  foreach entry $hold_cells {
    lassign $entry cell output
    set name [get_full_name $cell]
    if {[dict exists $swapped $name]} continue
    set original [get_property [get_property $cell liberty_cell] name]
    set width [cell_width $original]
    set best $original
    set best_setup [get_property $end_pin slack_max]
    foreach candidate $hold_trim_masters {
      if {$candidate eq $original || [cell_width $candidate] > $width} continue
      replace_cell $cell $candidate
      set setup [get_property $end_pin slack_max]
      if {[get_property $output slack_min] >= $eco_hold_margin && $setup > $best_setup} {
        set best $candidate
        set best_setup $setup
      }
    }
    replace_cell $cell $best
    if {$best ne $original} {
      dict set swapped $name [list $original $best]
      puts $trim_report [format "%-44s %-22s %-44s %9.1f %9.1f" $end_name $name "$original to $best" \
                           [get_property $end_pin slack_max] [get_property $output slack_min]]
    }
    if {[get_property $end_pin slack_max] >= $margin} break
  }
}
puts $trim_report "\n[dict size $swapped] hold cells swapped on [llength $trim_paths] ends under $eco_setup_margin ps\
  ($hold_trim_port_margin ps from input ports)"
close $trim_report
puts "hold trim: [dict size $swapped] hold cells swapped on [llength $trim_paths] ends"

# The swaps are found first and made again inside the edit, since the
# incremental global route follows only the changes made after its start.
if {[dict size $swapped] > 0} {
  dict for {name masters} $swapped {
    replace_cell [get_cells $name] [lindex $masters 0]
  }
  set locked [eco_edit_begin]
  set nets {}
  dict for {name masters} $swapped {
    replace_cell [get_cells $name] [lindex $masters 1]
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
  }
  eco_edit_end $locked $nets $trim_drc_file
}
