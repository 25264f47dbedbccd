# ============================================================================
# clock_balance_eco.tcl: clock branches balanced on the routed top
# ============================================================================
# Sourced by the ECO stage at a level with partitions, ahead of the timing
# repair. The tree stage balances the partition branches on placement
# estimates and the views' clock tree paths, and routing then moved them by
# 8 to 36 ps. Here each partition's earliest, mean and latest sink come from
# the file that its own final stage wrote, and the top's branches are timed
# on extracted parasitics. In each round the balance cells in front of the
# branches are resized or a delay cell is added, the changed nets are routed
# again and the top is extracted again.
source flow/clock_sinks.tcl
source flow/eco_edit.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_clock core_clk

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# A branch is a clock input whose arrival an edit in front of it moves: each
# partition's clock pin, and the input of each top clock cell whose subtree
# holds the top's own registers alone. The top's registers lie 45 ps ahead of
# the partitions' at SS, so they are balanced as well.
proc read_sink_file {file} {
  if {![file isfile $file]} {
    error "clock balance: no sink file $file from the partition's final stage"
  }
  set stream [open $file]
  gets $stream header
  set sinks {}
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] corner port count earliest mean latest
    dict set sinks $corner [list $earliest $mean $latest]
  }
  close $stream
  return $sinks
}

# The clock input of a cell of the tree
proc clock_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  foreach iterm $inputs {
    if {[[$iterm getMTerm] getName] in {CLK A}} {
      return $iterm
    }
  }
  error "clock balance: no clock input on [$inst getName]"
}

proc net_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

set partition_sinks   {}
set partition_masters {}
set branches          {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || $master in $macro_masters} continue
  set view_dir [dict get $partition_views $master]
  set sinks [read_sink_file $view_dir/${master}_clock.tsv]
  foreach corner $corners {
    if {![dict exists $sinks $corner]} {
      error "clock balance: $view_dir/${master}_clock.tsv has no $corner row"
    }
  }
  dict set partition_sinks [$inst getName] $sinks
  dict set branches [$inst getName] [list [$inst getName] $balance_clock partition]
  lappend partition_masters $master
}
if {[dict size $partition_sinks] == 0} {
  error "clock balance: no partitions"
}

# Cells on the way from the root to a partition pin
set partition_path {}
foreach name [dict keys $partition_sinks] {
  set driver [net_driver [[$block findInst $name] findITerm $balance_clock]]
  while {$driver ne ""} {
    dict set partition_path [$driver getName] 1
    set driver [net_driver [clock_input $driver]]
  }
}

# The top's own sinks, each under the highest cell off those paths. A sink
# whose own driver lies on a partition path stays where it is.
set own_sinks  {}
set fixed_sinks {}
dict for {name info} [clock_sinks] {
  set cell [get_property [lindex $info 0] instance]
  if {[get_property $cell ref_name] in $partition_masters} continue
  set head [net_driver [[$block findInst [get_full_name $cell]] findITerm [get_property [lindex $info 0] lib_pin_name]]]
  if {$head eq "" || [dict exists $partition_path [$head getName]]} {
    lappend fixed_sinks [lindex $info 0]
    continue
  }
  while {1} {
    set parent [net_driver [clock_input $head]]
    if {$parent eq "" || [dict exists $partition_path [$parent getName]]} break
    set head $parent
  }
  dict lappend own_sinks [$head getName] [lindex $info 0]
}
dict for {head pins} $own_sinks {
  dict set branches $head [list $head [[[clock_input [$block findInst $head]] getMTerm] getName] own]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
proc branch_pin {name} {
  global branches
  lassign [dict get $branches $name] inst term
  return $inst/$term
}

proc branch_iterm {name} {
  global block branches
  lassign [dict get $branches $name] inst term
  [$block findInst $inst] findITerm $term
}

proc arrival_at {pin corner} {
  global balance_clock
  set arrival [late_rise_arrival [get_pins $pin] $corner $balance_clock]
  if {$arrival eq ""} {
    error "clock balance: no arrival at $pin at $corner"
  }
  return $arrival
}

# Arrival at each branch's input, per corner
proc pin_arrivals {} {
  global branches corners
  set arrivals {}
  foreach name [dict keys $branches] {
    foreach corner $corners {
      dict set arrivals $name $corner [arrival_at [branch_pin $name] $corner]
    }
  }
  return $arrivals
}

# Earliest, mean and latest sink of each branch, counted from its input:
# the partitions' from their files, the top's own measured here. The fixed
# sinks come as the earliest and latest arrivals of their own.
proc branch_sinks {arrivals} {
  global branches partition_sinks own_sinks fixed_sinks corners
  set found $partition_sinks
  dict for {head pins} $own_sinks {
    foreach corner $corners {
      set origin [dict get $arrivals $head $corner]
      set values [lmap pin $pins {expr {[arrival_at [get_full_name $pin] $corner] - $origin}}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set found $head $corner [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
  }
  set fixed {}
  foreach corner $corners {
    set values [lmap pin $fixed_sinks {arrival_at [get_full_name $pin] $corner}]
    dict set fixed $corner [expr {[llength $values] ? [list [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]] : {}}]
  }
  return [list $found $fixed]
}

# A partition's offset at a corner: how much later than the others its mean
# is aimed, from clock_balance_offsets (master, then offset at SS and FF).
proc branch_offset {name corner} {
  global clock_balance_offsets block
  if {![info exists clock_balance_offsets]} {
    return 0.0
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return 0.0
  }
  set master [[$inst getMaster] getName]
  foreach {offset_master ss ff} $clock_balance_offsets {
    if {$offset_master eq $master} {
      return [expr {$corner eq "ff" ? $ff : $ss}]
    }
  }
  return 0.0
}

# Spread of the partitions' means and the unit's window per corner, from the
# branch arrivals. The cost adds each branch mean's distance from the latest
# partition mean, so that a branch between the extremes gains from an edit
# too, and weighs a window over its aim heavily.
proc balance_figures {arrivals sinks} {
  global corners clock_balance_window partition_sinks
  lassign $sinks found fixed
  set figures {}
  set cost 0.0
  foreach corner $corners {
    set window [dict get $fixed $corner]
    set partition_means {}
    set means {}
    set aims {}
    set partition_aims {}
    dict for {name values} $found {
      lassign [dict get $values $corner] first mean last
      set pin [dict get $arrivals $name $corner]
      set offset [branch_offset $name $corner]
      lappend means [expr {$pin + $mean}]
      lappend aims [expr {$pin + $mean - $offset}]
      if {[dict exists $partition_sinks $name]} {
        lappend partition_means [expr {$pin + $mean}]
        lappend partition_aims [expr {$pin + $mean - $offset}]
      }
      lappend window [expr {$pin + $first}] [expr {$pin + $last}]
    }
    set last_mean [tcl::mathfunc::max {*}$partition_means]
    set spread [expr {$last_mean - [tcl::mathfunc::min {*}$partition_means]}]
    set skew   [expr {[tcl::mathfunc::max {*}$window] - [tcl::mathfunc::min {*}$window]}]
    set reach 0.0
    foreach mean $means {
      set reach [expr {max($reach, abs($last_mean - $mean))}]
    }
    # The cost counts each branch from its aim: its mean less its offset
    set last_aim [tcl::mathfunc::max {*}$partition_aims]
    set aim_spread [expr {$last_aim - [tcl::mathfunc::min {*}$partition_aims]}]
    set distance 0.0
    foreach aim $aims {
      set distance [expr {$distance + abs($last_aim - $aim) / [llength $aims]}]
    }
    dict set figures $corner [list $spread $skew [tcl::mathfunc::max {*}$window] $reach]
    set cost [expr {$cost + $aim_spread + $distance + 4.0 * max(0.0, $skew - $clock_balance_window)}]
  }
  dict set figures cost $cost
  return $figures
}

proc report_balance {stream title arrivals sinks} {
  global corners
  lassign $sinks found fixed
  puts $stream $title
  puts $stream [format "%-6s %-24s %8s %8s %8s %8s" corner branch input earliest mean latest]
  foreach corner $corners {
    if {[llength [dict get $fixed $corner]] > 0} {
      lassign [dict get $fixed $corner] first last
      puts $stream [format "%-6s %-24s %8s %8.1f %8s %8.1f" $corner "top, fixed" - $first - $last]
    }
    dict for {name values} $found {
      set pin [dict get $arrivals $name $corner]
      lassign [dict get $values $corner] first mean last
      puts $stream [format "%-6s %-24s %8.1f %8.1f %8.1f %8.1f" $corner $name $pin \
        [expr {$pin + $first}] [expr {$pin + $mean}] [expr {$pin + $last}]]
    }
  }
  set figures [balance_figures $arrivals $sinks]
  foreach corner $corners {
    lassign [dict get $figures $corner] spread skew latest reach
    puts $stream [format "%-6s partition mean spread %.1f ps, unit window %.1f ps, latest %.1f ps" \
      $corner $spread $skew $latest]
    puts $stream [format "%-6s farthest branch mean %.1f ps from the latest partition mean" $corner $reach]
  }
  puts $stream ""
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# A balance cell is any cell whose name starts with clkbuf_balance. Each edit
# is applied and taken back by these two procs.
proc apply_edit {name edit} {
  global block dbu
  lassign $edit kind master cell_name
  switch $kind {
    keep {
      return ""
    }
    swap {
      set inst [net_driver [branch_iterm $name]]
      set old [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $master]
      return [list swap $inst $old]
    }
    add {
      set iterm [branch_iterm $name]
      set net [$iterm getNet]
      set driver [net_driver $iterm]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell_name]
      set new_net [odb::dbNet_create $block "clknet_[string range $cell_name 7 end]"]
      $new_net setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $new_net
      $iterm connect $new_net

      # Just below the cell that drives the input now
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y - 4 * $dbu}]
      if {$driver ne ""} {
        lassign [$driver getLocation] x y
        set y [expr {$y - 2 * $dbu}]
      }
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
      return [list add $inst $net $new_net $iterm]
    }
  }
}

proc undo_edit {undo} {
  lassign $undo kind inst
  switch $kind {
    swap {
      $inst swapMaster [[ord::get_db] findMaster [lindex $undo 2]]
    }
    add {
      lassign $undo kind inst net new_net iterm
      $iterm connect $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $new_net
    }
  }
}

# Candidate edits of one branch: resize the cell that drives its input, if
# that is a balance cell, or add one delay cell in front of the input.
proc candidate_edits {name cell_name} {
  global clock_balance_masters clock_balance_delay_cells
  set edits [list {keep}]
  set driver [net_driver [branch_iterm $name]]
  if {$driver ne "" && [string match clkbuf_balance* [$driver getName]]} {
    foreach master $clock_balance_masters {
      if {$master ne [[$driver getMaster] getName]} {
        lappend edits [list swap $master]
      }
    }
  }
  foreach master $clock_balance_delay_cells {
    lappend edits [list add $master $cell_name]
  }
  return $edits
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
lassign $routing_layers bottom_layer top_layer
set report [open $build_dir/reports/15_eco.balance.rpt w]
set added 0
set resized 0
for {set round 0} {$round <= $clock_balance_eco_rounds} {incr round} {
  extract_for_timing
  set arrivals [pin_arrivals]
  set sinks [branch_sinks $arrivals]
  report_balance $report "Round $round, extracted (ps)" $arrivals $sinks
  set figures [balance_figures $arrivals $sinks]
  set done 1
  foreach corner $corners {
    lassign [dict get $figures $corner] spread skew latest reach
    if {$reach > $clock_balance_spread || $skew > $clock_balance_window} {
      set done 0
    }
  }
  if {$done || $round == $clock_balance_eco_rounds} break

  # Each edit is judged by how far it moves its own pin on placement
  # estimates, and that shift is added to the extracted arrival.
  estimate_parasitics -placement
  set base [pin_arrivals]
  set chosen {}
  set predicted $arrivals
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach name [dict keys $branches] {
      set best_cost ""
      set best_edit {keep}
      set best_arrival [dict get $arrivals $name]
      foreach edit [candidate_edits $name clkbuf_balance_trial] {
        set undo [apply_edit $name $edit]
        estimate_parasitics -placement
        set trial $predicted
        foreach corner $corners {
          set shift [expr {[arrival_at [branch_pin $name] $corner] - [dict get $base $name $corner]}]
          dict set trial $name $corner [expr {[dict get $arrivals $name $corner] + $shift}]
        }
        undo_edit $undo
        set cost [dict get [balance_figures $trial $sinks] cost]

        # An edit must gain a picosecond over keeping the branch.
        if {$best_cost eq "" || $cost < $best_cost - 1.0} {
          set best_cost $cost
          set best_edit $edit
          set best_arrival [dict get $trial $name]
        }
      }
      dict set chosen $name $best_edit
      dict set predicted $name $best_arrival
    }
  }
  estimate_parasitics -placement
  set edits [lmap {name edit} $chosen {
    if {[lindex $edit 0] eq "keep"} continue
    list $name $edit
  }]
  if {[llength $edits] == 0} {
    puts $report "Round $round: no edit gains on the estimates.\n"
    break
  }
  report_balance $report "Round $round, predicted (ps)" $predicted $sinks

  # Apply, legalize the new and resized cells alone, and route again
  set locked [eco_edit_begin]
  set nets {}
  foreach {name edit} [concat {*}$edits] {
    if {[lindex $edit 0] eq "add"} {
      set edit [list add [lindex $edit 1] clkbuf_balance_eco_${round}_$added]
    }
    set undo [apply_edit $name $edit]
    set inst [lindex $undo 1]
    if {[lindex $edit 0] eq "add"} {
      incr added
    } else {
      incr resized
      $inst setPlacementStatus PLACED
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    puts $report "Round $round: $name, [lrange $edit 0 1]"
  }
  puts $report ""
  eco_edit_end $locked $nets $drc_file
}
puts $report [format "%-12s %d" "cells added" $added]
puts $report [format "%-12s %d" "resized" $resized]
close $report
puts "clock balance: $added cells added, $resized resized"
