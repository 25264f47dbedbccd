# ============================================================================
# clock_spine.tcl: top clock spine, partition pins and register taps
# ============================================================================
source flow/common.tcl
source flow/backend.tcl
source flow/clock_sinks.tcl
source tools/extraction_estimates.tcl
load_backend_stage 8_detail_place 0

# The spine's legs run 100 um in the south strip, where the kit's wire values
# read about twice the extracted capacitance.
estimate_from_rules $kit_dir/rcx_patterns.rules
estimate_parasitics -placement

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set clock_net   [[$block findBTerm $clock_pin] getNet]
set spine_cells {}

proc to_um {value} {
  expr {$value / double($::dbu)}
}

# A clock buffer named clkbuf_NAME at x y (um), fed by the net input, driving
# a new net clknet_NAME, which it returns
proc spine_buffer {name master x y input} {
  global block dbu site_width row_height spine_cells
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round(round($x / $site_width) * $site_width * $dbu)}] \
                      [expr {round(round($y / $row_height) * $row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend spine_cells $buffer
  return $net
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set partition_pins {}
set registers      {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "clock spine: no pin shape at [$inst getName]"
  }
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName] [list [to_um $x] [to_um $y] $iterm]
  } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend registers [list [to_um $x] [to_um $y] $iterm]
  } else {
    error "clock spine: [$inst getName]/[[$iterm getMTerm] getName] is neither a register nor a partition pin"
  }
}
if {[dict size $partition_pins] == 0 || [llength $registers] == 0} {
  error "clock spine: no partitions or no registers on $clock_pin"
}

# Register groups from west to east. A group ends where the next register lies
# more than tap_gap further east, or where it would span more than tap_span.
set groups {}
set group  {}
foreach register [lsort -real -index 0 $registers] {
  set x [lindex $register 0]
  if {[llength $group] > 0 && ($x - [lindex $group end 0] > $tap_gap || $x - [lindex $group 0 0] > $tap_span)} {
    lappend groups $group
    set group {}
  }
  lappend group $register
}
lappend groups $group

# ----------------------------------------------------------------------------
# Root and spine
# ----------------------------------------------------------------------------
# Each arm runs from the root to the farthest partition pin on its side, with
# a spine buffer every spine_step or less. The last leg ends at that pin's
# driver, so that every link pin lies behind the same number of cells.
set pin_box [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBBox]
set root_x  [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_net [spine_buffer spine_root $spine_buffer $root_x $spine_y $clock_net]

set arms {}
foreach side {west east} sign {-1 1} {
  set reach 0.0
  dict for {name pin} $partition_pins {
    set reach [expr {max($reach, $sign * ([lindex $pin 0] - $root_x))}]
  }
  set legs [expr {max(1, int(ceil($reach / $spine_step)))}]
  set net $root_net
  set stops [list [list 0.0 $root_net]]
  for {set leg 1} {$leg < $legs} {incr leg} {
    set offset [expr {$reach * $leg / $legs}]
    set net [spine_buffer spine_${side}_$leg $spine_buffer [expr {$root_x + $sign * $offset}] $spine_y $net]
    lappend stops [list $offset $net]
  }
  dict set arms $side $stops
}

# The spine net that passes x: that of the last stop short of it
proc spine_net_at {x} {
  global arms root_x
  set side [expr {$x < $root_x ? "west" : "east"}]
  foreach stop [dict get $arms $side] {
    lassign $stop offset net
    if {$offset <= abs($x - $root_x) + 0.5} {
      set found $net
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------
# A driver beside each partition clock pin gives every partition the same
# short net and slew, on which its view's tree delays were measured.
set pin_drivers {}
dict for {name pin} $partition_pins {
  lassign $pin x y iterm
  set net [spine_buffer pin_$name $pin_buffer $x [expr {$y - $pin_driver_drop}] [spine_net_at $x]]
  move_sinks [list $iterm] $net
  dict set pin_drivers $name [lindex $spine_cells end]
}

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------
# Groups within register_reach of the root share one delay chain behind the
# register branch buffer. Groups farther out, such as the reset copies beside
# the link partitions, are fed from the spine beside them.
set branch_net [spine_buffer registers $branch_buffer $root_x [expr {$spine_y + $branch_rise}] $root_net]
set branch_cell [lindex $spine_cells end]
set taps {}
set tap_index 0
foreach group $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap register $group {lindex $register 0}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap register $group {lindex $register 1}]] / [llength $group]}]
  set shared [expr {abs($x - $root_x) <= $register_reach}]
  set input [expr {$shared ? $branch_net : [spine_net_at $x]}]
  set name [expr {$shared ? "tap_strip_$tap_index" : "tap_side_$tap_index"}]
  set net [spine_buffer $name $tap_buffer $x $y $input]
  move_sinks [lmap register $group {lindex $register 2}] $net
  dict set taps $name [list [lindex $spine_cells end] $net $shared [lmap register $group {lindex $register 2}]]
  incr tap_index
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------
# The structure is legalized first, so that the builder sees the taps where
# they stay. Given the tap nets, it leaves everything above them alone.
detailed_placement
set leaf_nets {}
dict for {name tap} $taps {
  if {[llength [lindex $tap 3]] >= $leaf_sinks} {
    lappend leaf_nets [[lindex $tap 1] getName]
  }
}
clock_tree_synthesis -root_buf $tap_buffer -buf_list $clock_buffers -clk_nets $leaf_nets

# The builder roots each tap net in a buffer whose only load is the tap. The
# tap drives the builder's first level directly.
set merged_roots 0
dict for {name tap} $taps {
  set tap_net [lindex $tap 1]
  set loads [lmap iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {[[$root getMaster] getName] ni [concat $clock_buffers $tap_buffer]} continue
  set root_output [[$root findITerm Y] getNet]
  move_sinks [lmap iterm [$root_output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }] $tap_net
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_output
  incr merged_roots
}
puts "clock spine: $merged_roots tap nets drive the builder's first level directly"
detailed_placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# Each partition's mean register arrival is its pin arrival plus the mean of
# its own sinks from the sink file of its routed views, less its offset from
# clock_balance_offsets. The latest partition sets the aim at each corner,
# and every other branch is brought to it by pads in front of its input:
# each partition's pin driver, each side tap, the register branch buffer (on
# its latest strip tap) and then each strip tap.
proc read_sink_means {file} {
  if {![file isfile $file]} {
    error "clock spine: no sink file $file in the partition's routed views"
  }
  set stream [open $file]
  gets $stream
  set means {}
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] corner port count earliest mean
    dict set means $corner $mean
  }
  close $stream
  return $means
}

proc partition_offset {master corner} {
  global clock_balance_offsets
  foreach {offset_master ss ff} $clock_balance_offsets {
    if {$offset_master eq $master} {
      return [expr {$corner eq "ff" ? $ff : $ss}]
    }
  }
  return 0.0
}

proc arrival_at {pin corner} {
  global clock_pin
  set arrival [late_rise_arrival $pin $corner $clock_pin]
  if {$arrival eq ""} {
    error "clock spine: no arrival at [get_full_name $pin] at $corner"
  }
  return $arrival
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set branches {}
dict for {name driver} $pin_drivers {
  set master [[[$block findInst $name] getMaster] getName]
  set means [read_sink_means [dict get $partition_views $master]/${master}_clock.tsv]
  foreach corner $corners {
    if {![dict exists $means $corner]} {
      error "clock spine: the sink file of $master has no $corner row"
    }
    dict set means $corner [expr {[dict get $means $corner] - [partition_offset $master $corner]}]
  }
  dict set branches $name [list partition 1 [$driver findITerm A] [list [get_pins $name/$clock_pin]] $means]
}
dict for {name tap} $taps {
  lassign $tap cell net shared sinks
  dict set branches $name [list [expr {$shared ? "strip" : "side"}] [expr {$shared ? 2 : 1}] [$cell findITerm A] \
    [lmap iterm $sinks {sta_pin $iterm}] {}]
}
dict set branches registers [list shared 1 [$branch_cell findITerm A] {} {}]

# Mean register arrival of every branch at every corner, less its offset.
# The shared branch takes its latest strip tap.
proc branch_values {} {
  global branches corners
  estimate_parasitics -placement
  set values {}
  dict for {name branch} $branches {
    lassign $branch kind phase input pins internal
    if {$kind eq "shared"} continue
    foreach corner $corners {
      set times [lmap pin $pins {arrival_at $pin $corner}]
      set value [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$kind eq "partition"} {
        set value [expr {$value + [dict get $internal $corner]}]
      }
      dict set values $name $corner $value
    }
  }
  foreach corner $corners {
    dict set values registers $corner [tcl::mathfunc::max {*}[lmap {name branch} $branches {
      if {[lindex $branch 0] ne "strip"} continue
      dict get $values $name $corner
    }]]
  }
  return $values
}

# Squares, so that a branch between the two corners' aims has one best place
proc branch_cost {values name} {
  global aims corners
  set cost 0.0
  foreach corner $corners {
    set cost [expr {$cost + ([dict get $aims $corner] - [dict get $values $name $corner]) ** 2}]
  }
  return $cost
}

# The latest partition without pads at each corner, so that a pad that
# overshoots never sets the aim
proc latest_partitions {values} {
  global branches corners
  set free [lmap {name branch} $branches {
    if {[lindex $branch 0] ne "partition" || [last_pad $name] ne ""} continue
    set name
  }]
  set aims {}
  foreach corner $corners {
    dict set aims $corner [tcl::mathfunc::max {*}[lmap name $free {dict get $values $name $corner}]]
  }
  return $aims
}

# Pads of a branch, the last one in front of its input
set pad_count 0
proc add_pad {name master} {
  global block branches pad_count
  set input [lindex [dict get $branches $name] 2]
  lassign [[$input getInst] getLocation] x y
  set net [spine_buffer balance_$pad_count $master [to_um $x] [to_um $y] [$input getNet]]
  move_sinks [list $input] $net
  incr pad_count
}

proc last_pad {name} {
  global branches
  set input [lindex [dict get $branches $name] 2]
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_balance_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc remove_pad {pad} {
  global spine_cells
  set feed [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  move_sinks [lmap iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }] $feed
  set spine_cells [lsearch -all -inline -not -exact $spine_cells $pad]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# Whole pads at the slow corner, a round at a time, then the last pad of
# each branch is sized, taken out or joined by one more, whichever leaves its
# means nearest the aims at both corners. The aims are taken again in each
# round of the first phase, since the pads change the loads on the spine.
set_propagated_clock [all_clocks]
set step $pad_step
foreach phase {1 2} {
  set members [dict keys [dict filter $branches script {name branch} {expr {[lindex $branch 1] == $phase}}]]
  for {set round 0} {$round < $pad_rounds} {incr round} {
    set values [branch_values]
    if {$phase == 1} {
      set aims [latest_partitions $values]
    }
    set added {}
    foreach name $members {
      set count [expr {int(floor(([dict get $aims ss] - [dict get $values $name ss]) / $step))}]
      for {set pad 0} {$pad < $count} {incr pad} {
        add_pad $name $pad_buffer
      }
      if {$count > 0} {
        dict set added $name $count
      }
    }
    if {[dict size $added] == 0} break
    detailed_placement
    set moved [branch_values]
    set shift 0.0
    dict for {name count} $added {
      set shift [expr {$shift + [dict get $moved $name ss] - [dict get $values $name ss]}]
    }
    set step [expr {$shift / [tcl::mathop::+ {*}[dict values $added]]}]
  }

  set values [branch_values]
  if {$phase == 1} {
    set aims [latest_partitions $values]
  }
  set choices {}
  foreach name $members {
    dict set choices $name [list [branch_cost $values $name] keep {}]
  }
  set trials [list {remove {}}]
  foreach master $trim_buffers {
    lappend trials [list swap $master] [list add $master]
  }
  foreach trial $trials {
    lassign $trial kind master
    set undo {}
    foreach name $members {
      set pad [last_pad $name]
      if {$kind eq "remove" && $pad ne ""} {
        set input [lindex [dict get $branches $name] 2]
        lappend undo [list $name bypass [$input getNet]]
        move_sinks [list $input] [[$pad findITerm A] getNet]
      } elseif {$kind eq "swap" && $pad ne ""} {
        lappend undo [list $name swap [[$pad getMaster] getName]]
        $pad swapMaster [[ord::get_db] findMaster $master]
      } elseif {$kind eq "add"} {
        add_pad $name $master
        lappend undo [list $name remove {}]
      }
    }
    set values [branch_values]
    foreach entry $undo {
      lassign $entry name back back_master
      set cost [branch_cost $values $name]
      if {$cost < [lindex [dict get $choices $name] 0] - 1.0} {
        dict set choices $name [list $cost $kind $master]
      }
      switch $back {
        bypass { move_sinks [list [lindex [dict get $branches $name] 2]] $back_master }
        swap   { [last_pad $name] swapMaster [[ord::get_db] findMaster $back_master] }
        remove { remove_pad [last_pad $name] }
      }
    }
  }
  dict for {name choice} $choices {
    lassign $choice cost kind master
    switch $kind {
      remove { remove_pad [last_pad $name] }
      swap   { [last_pad $name] swapMaster [[ord::get_db] findMaster $master] }
      add    { add_pad $name $master }
    }
  }
  detailed_placement
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set values [branch_values]
set report [open $build_dir/reports/10_clock_tree.balance.rpt w]
puts $report [format "%-16s %-10s %5s %10s %10s %10s %10s" branch kind pads "ss (ps)" "ff (ps)" "ss - aim" "ff - aim"]
dict for {name branch} $branches {
  set pads 0
  set net [[lindex $branch 2] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_balance_* [$driver getName]]} break
    incr pads
    set net [[$driver findITerm A] getNet]
  }
  puts $report [format "%-16s %-10s %5d %10.1f %10.1f %10.1f %10.1f" $name [lindex $branch 0] $pads \
    [dict get $values $name ss] [dict get $values $name ff] \
    [expr {[dict get $values $name ss] - [dict get $aims ss]}] [expr {[dict get $values $name ff] - [dict get $aims ff]}]]
}
puts $report [format "%-16s %-10s %5s %10.1f %10.1f" aim "" "" [dict get $aims ss] [dict get $aims ff]]
puts $report [format "%-16s %-10s %5d" pads "" [llength [lsearch -all [lmap cell $spine_cells {$cell getName}] clkbuf_balance_*]]]
close $report

set report [open $build_dir/reports/10_clock_tree.structure.rpt w]
puts $report [format "%-28s %-22s %9s %9s %6s %9s %9s" cell master x y fanout "ss (ps)" "ff (ps)"]
foreach cell $spine_cells {
  lassign [$cell getLocation] x y
  set output [$cell findITerm Y]
  puts $report [format "%-28s %-22s %9.2f %9.2f %6d %9.1f %9.1f" [$cell getName] [[$cell getMaster] getName] \
    [to_um $x] [to_um $y] [expr {[llength [[$output getNet] getITerms]] - 1}] \
    [arrival_at [get_pins [$cell getName]/A] ss] [arrival_at [get_pins [$cell getName]/A] ff]]
}
close $report
puts "clock spine: [llength $spine_cells] cells, [dict size $taps] taps"

# ----------------------------------------------------------------------------
# Legal placement, insertion delay and skew
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
if {![report_clock_tree $build_dir/reports/10_clock_tree.tree.rpt]} {
  write_db $build_dir/10_clock_tree.failed.odb
  error "clock tree: over the limits, see $build_dir/reports/10_clock_tree.tree.rpt"
}
save_stage 10_clock_tree
