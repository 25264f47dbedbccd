# ============================================================================
# clock_balance.tcl: partition clock branches balanced by delay
# ============================================================================
# Sourced by the clock tree stage at a level with partitions, once the tree is
# built. The tree builder reaches each partition clock pin at its own time,
# and the partitions' own trees differ by about 130 ps at SS, so their mean
# register arrivals spread by 60 to 80 ps. Each partition's register arrival
# is taken as its pin arrival plus the mean of the minimum and maximum clock
# tree paths of its timing view at SS. Buffers are then added in front of the
# pins of the early partitions, one a round, until each lies within half a
# buffer delay of the latest. A partition with an offset in
# clock_balance_offsets is aimed that much later than the others.

# Mean clock tree path of a partition's timing view, at the first slew index
proc view_tree_delay {view_lib} {
  set stream [open $view_lib]
  set text [read $stream]
  close $stream
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)[,"]} $text -> value]} {
      error "clock balance: $view_lib has no $kind"
    }
    lappend delays $value
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

# How much later than the others a partition's mean is aimed at SS, from
# clock_balance_offsets (master, then offset at SS and FF)
proc balance_offset {name} {
  global clock_balance_offsets
  if {![info exists clock_balance_offsets]} {
    return 0.0
  }
  set master [[[ord::get_db_block] findInst $name] getMaster]
  foreach {offset_master ss ff} $clock_balance_offsets {
    if {$offset_master eq [$master getName]} {
      return $ss
    }
  }
  return 0.0
}

proc partition_arrivals {partitions} {
  set arrivals {}
  foreach {name internal} $partitions {
    set pin [get_pins $name/core_clk]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "clock balance: no arrival at $name/core_clk"
    }
    dict set arrivals $name [expr {$arrival + $internal - [balance_offset $name]}]
  }
  return $arrivals
}

set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $clock_balance_buffer]
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || $master in $macro_masters} continue
  set view_dir [dict get $partition_views $master]
  dict set partitions [$inst getName] [view_tree_delay $view_dir/${master}_ss.lib]
}
if {[dict size $partitions] == 0} {
  error "clock balance: no partitions"
}

# The latest partition as built sets the aim, so that a buffer that
# overshoots it never drags the others after it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[dict values [partition_arrivals $partitions]]]
set dbu [$block getDbUnitsPerMicron]
set added 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [partition_arrivals $partitions]
  set changed 0
  dict for {name arrival} $arrivals {
    if {$latest - $arrival < $clock_balance_step / 2.0} continue

    # A buffer right in front of the pin, on the net that feeds it
    set iterm [[$block findInst $name] findITerm core_clk]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $balance_master "clkbuf_balance_$added"]
    set buffer_net [odb::dbNet_create $block "clknet_balance_$added"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y - 2 * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr added
    incr changed
  }
  if {$changed == 0} break
  detailed_placement
}

estimate_parasitics -placement
set arrivals [partition_arrivals $partitions]
set report [open $build_dir/reports/10_clock_tree.balance.rpt w]
puts $report [format "%-12s %12s" partition "arrival less offset (ps)"]
dict for {name arrival} $arrivals {
  puts $report [format "%-12s %12.1f" $name $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
puts $report [format "%-12s %12.1f" spread $spread]
puts $report [format "%-12s %12d" buffers $added]
close $report
puts [format "clock balance: %d buffers, partitions within %.1f ps at SS" $added $spread]
