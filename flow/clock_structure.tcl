# ============================================================================
# clock_structure.tcl: designed trunk, branches and taps of a clock
# ============================================================================
# Sourced by the clock tree stage in place of the plain tree builder, with the
# macro clock pins already off the tree. The clock runs from its pin up the
# nearest pin channel to a hub in the north band, and from there to the taps
# of the north band and of the lanes between the SRAMs. The south band has a
# branch of its own from the root. The tree builder adds the leaves below the
# taps, and the early taps are then padded to the latest.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_pin] getNet]
set structure_cells {}

proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

proc to_um {value} {
  expr {$value / double($::dbu)}
}

# A clock buffer named clkbuf_NAME at x y (um), fed by input and driving a new
# net clknet_NAME
proc structure_buffer {name master x y input} {
  global block site_width row_height structure_cells
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {round($y / $row_height) * $row_height}]
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend structure_cells $buffer
  return $net
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# ----------------------------------------------------------------------------
# Bands and lanes, from the SRAMs
# ----------------------------------------------------------------------------
# The north band starts above the highest SRAM and the south band ends below
# the lowest. Lanes are the free columns between the SRAMs: pin channels and
# column gaps.
set die [$block getDieArea]
set die_width_um [to_um [$die xMax]]
set macro_spans {}
set north_y0 0.0
set south_y1 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_spans [list [expr {[to_um [$box xMin]] - $macro_halo}] [expr {[to_um [$box xMax]] + $macro_halo}]]
  set north_y0 [expr {max($north_y0, [to_um [$box yMax]])}]
  set south_y1 [expr {min($south_y1, [to_um [$box yMin]])}]
}

set lanes {}
set edge 0.0
foreach span [lsort -real -index 0 $macro_spans] {
  lassign $span west east
  if {$west - $edge > 1.0} {
    lappend lanes [list $edge $west]
  }
  set edge [expr {max($edge, $east)}]
}
if {$die_width_um - $edge > 1.0} {
  lappend lanes [list $edge $die_width_um]
}

# ----------------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------------
# North band in a grid of tap cells, south band in columns, and every lane
# with registers in it as one tap.
set regions {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set box [[$iterm getInst] getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y >= $north_y0} {
    set column [expr {min($north_columns - 1, int($x / $die_width_um * $north_columns))}]
    set row    [expr {min($north_rows - 1, int(($y - $north_y0) / ([to_um [$die yMax]] - $north_y0) * $north_rows))}]
    set region "north_${column}_$row"
  } elseif {$y < $south_y1} {
    set column [expr {min($south_columns - 1, int($x / $die_width_um * $south_columns))}]
    set region "south_$column"
  } else {
    set nearest 0
    set nearest_distance 1e9
    for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
      lassign [lindex $lanes $lane] west east
      set distance [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0.0)}]
      if {$distance < $nearest_distance} {
        set nearest $lane
        set nearest_distance $distance
      }
    }
    set region "lane_$nearest"
  }
  dict lappend regions $region [list $x $y $iterm]
}

# A lane with few registers gives them to the nearest lane with more.
proc lane_centre {region} {
  global lanes
  lassign [lindex $lanes [string range $region 5 end]] west east
  expr {($west + $east) / 2.0}
}

foreach region [dict keys [dict filter $regions key lane_*]] {
  if {[llength [dict get $regions $region]] >= $lane_tap_sinks} continue
  set nearest ""
  set nearest_distance 1e9
  dict for {other sinks} [dict filter $regions key lane_*] {
    if {$other eq $region || [llength $sinks] < $lane_tap_sinks} continue
    set distance [expr {abs([lane_centre $other] - [lane_centre $region])}]
    if {$distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} {
    dict lappend regions $nearest {*}[dict get $regions $region]
    dict unset regions $region
  }
}

# ----------------------------------------------------------------------------
# Root and trunk
# ----------------------------------------------------------------------------
# The trunk leaves the root along the south band to the pin channel nearest
# the clock pin, climbs it to the north band and ends in the hub, in steps of
# at most trunk_step. The hub stands at the middle of the north band's width,
# so that its branches east and west are equal, and at its registers' mean
# height.
set pin_box [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBBox]
set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [to_um [$pin_box yMax]]

set trunk_lane ""
set trunk_distance 1e9
foreach lane $lanes {
  lassign $lane west east
  if {$east - $west < $pin_channel - 2 * $macro_halo - 0.1} continue
  set distance [expr {abs(($west + $east) / 2.0 - $pin_x)}]
  if {$distance < $trunk_distance} {
    set trunk_lane $lane
    set trunk_distance $distance
  }
}
if {$trunk_lane eq ""} {
  error "clock structure: no pin channel for the trunk"
}
set trunk_x [expr {([lindex $trunk_lane 0] + [lindex $trunk_lane 1]) / 2.0}]
set north_sinks [concat {*}[dict values [dict filter $regions key north_*]]]
lassign [centroid $north_sinks] hub_x hub_y
set hub_x [expr {$die_width_um / 2.0}]

set root_net [structure_buffer root $trunk_buffer $pin_x [expr {$pin_y + 1.0}] $clock_net]

# Path: across the south band, up the channel, then across to the hub
set trunk_top [expr {$north_y0 + 1.0}]
set legs [list [list $trunk_x [expr {$pin_y + 1.0}]] [list $trunk_x $trunk_top] [list $hub_x $trunk_top] \
               [list $hub_x $hub_y]]
set corners [list [list $pin_x [expr {$pin_y + 1.0}]] {*}$legs]
set trunk_path 0.0
for {set leg 1} {$leg < [llength $corners]} {incr leg} {
  lassign [lindex $corners [expr {$leg - 1}]] x0 y0
  lassign [lindex $corners $leg] x1 y1
  set trunk_path [expr {$trunk_path + abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc point_on_path {corners distance} {
  for {set leg 1} {$leg < [llength $corners]} {incr leg} {
    lassign [lindex $corners [expr {$leg - 1}]] x0 y0
    lassign [lindex $corners $leg] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $leg == [llength $corners] - 1} {
      set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
}

set steps [expr {int(ceil($trunk_path / $trunk_step))}]
set net $root_net
for {set step 1} {$step <= $steps} {incr step} {
  lassign [point_on_path $corners [expr {$trunk_path * $step / $steps}]] x y
  set name [expr {$step == $steps ? "hub" : "trunk_$step"}]
  set net [structure_buffer $name $trunk_buffer $x $y $net]
}
set hub_net $net

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Each tap stands at the centroid of its registers, which move onto it.
set taps {}
dict for {region sinks} $regions {
  lassign [centroid $sinks] x y
  set tap_net [structure_buffer tap_$region $tap_buffer $x $y $hub_net]
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set taps $region [list $x $y $tap_net]
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# The hub feeds one branch a stripe of north taps. The south band and the
# lanes, which the clock reaches early, hang on a branch of their own under
# the root, each lane's tap fed from the south band below it.
proc move_input {tap_net input} {
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_input [[$iterm getInst] findITerm A]
      $buffer_input disconnect
      $buffer_input connect $input
    }
  }
}

proc branch {name taps_fed input y} {
  global branch_buffer
  lassign [centroid [lmap {region tap} $taps_fed { lrange $tap 0 1 }]] x centre_y
  if {$y eq ""} {
    set y $centre_y
  }
  set net [structure_buffer $name $branch_buffer $x $y $input]
  dict for {region tap} $taps_fed {
    move_input [lindex $tap 2] $net
  }
}

for {set group 0} {$group < $north_groups} {incr group} {
  set west [expr {$die_width_um * $group / $north_groups}]
  set east [expr {$die_width_um * ($group + 1) / $north_groups}]
  set members [dict filter [dict filter $taps key north_*] script {region tap} {
    expr {[lindex $tap 0] >= $west && [lindex $tap 0] < $east}
  }]
  if {[dict size $members] > 0} {
    branch north_branch_$group $members $hub_net ""
  }
}

set south_members [dict filter $taps key south_*]
lassign [centroid [lmap {region tap} $south_members { lrange $tap 0 1 }]] x y
set south_net [structure_buffer south_branch $branch_buffer $pin_x $y $root_net]
dict for {region tap} $south_members {
  move_input [lindex $tap 2] $south_net
}
dict for {region tap} [dict filter $taps key lane_*] {
  branch ${region}_branch [dict create $region $tap] $south_net [expr {$south_y1 - 2.0}]
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------
# The structure is legalized first, so that the builder sees the taps where
# they stay. Given the tap nets, it leaves everything above them alone.
detailed_placement
set tap_names [lmap {region tap} $taps { [lindex $tap 2] getName }]
clock_tree_synthesis -root_buf $tap_buffer -buf_list $clock_buffers -clk_nets $tap_names {*}$clock_leaf_options

# The builder roots each tap net in a buffer of its own, whose only load is
# the tap: a stage that adds its delay and splits nothing. The tap drives the
# builder's first level directly.
set merged_roots 0
dict for {region tap} $taps {
  set tap_net [lindex $tap 2]
  set loads [lmap iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {[[$root getMaster] getName] ni [concat $clock_buffers $tap_buffer]} continue
  set root_net [[$root findITerm Y] getNet]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $tap_net
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  incr merged_roots
}
puts "clock structure: $merged_roots tap nets drive the builder's first level directly"

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
# Each tap's mean register arrival at SS is brought within half a pad delay of
# the latest tap by pad buffers in front of the tap, one a round.
proc sinks_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins {*}[sinks_below [$output getNet]]
      }
    }
  }
  return $pins
}

proc tap_arrivals {} {
  global taps
  estimate_parasitics -placement
  set arrivals {}
  dict for {region tap} $taps {
    set times [lmap pin [sinks_below [lindex $tap 2]] { get_property $pin arrival_max_rise }]
    dict set arrivals $region [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return $arrivals
}

set_propagated_clock [all_clocks]
set arrivals [tap_arrivals]
set latest [tcl::mathfunc::max {*}[lmap {region arrival} $arrivals { lindex $arrival 0 }]]
dict for {region arrival} $arrivals {
  puts [format "clock structure: tap %-12s %5d sinks, %.1f ps as built" $region [lindex $arrival 3] [lindex $arrival 0]]
}
set pads 0
set pads_kept 0
set settled {}
for {set round 0} {$round < $pad_rounds} {incr round} {
  set added {}
  dict for {region arrival} $arrivals {
    if {[dict exists $settled $region] || $latest - [lindex $arrival 0] < $pad_step / 2.0} continue
    set tap_inst [$block findInst clkbuf_tap_$region]
    set input [[$tap_inst findITerm A] getNet]
    lassign [$tap_inst getLocation] x y
    set pad_net [structure_buffer pad_$pads $pad_buffer [to_um $x] [to_um $y] $input]
    [$tap_inst findITerm A] disconnect
    [$tap_inst findITerm A] connect $pad_net
    dict set added $region [lindex $structure_cells end]
    incr pads
  }
  if {[dict size $added] == 0} break
  detailed_placement
  set arrivals [tap_arrivals]

  # A pad that takes its tap more than pad_overshoot past the latest comes
  # out again, and that tap is left early by less than a pad.
  set removed 0
  dict for {region pad} $added {
    if {[lindex [dict get $arrivals $region] 0] <= $latest + $pad_overshoot} continue
    set tap_inst [$block findInst clkbuf_tap_$region]
    set input [[$pad findITerm A] getNet]
    set pad_net [[$pad findITerm Y] getNet]
    [$tap_inst findITerm A] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    [$tap_inst findITerm A] connect $input
    set structure_cells [lsearch -all -inline -not -exact $structure_cells $pad]
    dict set settled $region 1
    incr removed
  }
  incr pads_kept [expr {[dict size $added] - $removed}]
  if {$removed > 0} {
    puts "clock structure: $removed pads taken out again, over the latest tap by more than $pad_overshoot ps"
    set arrivals [tap_arrivals]
  }
}

# ----------------------------------------------------------------------------
# Report and protection
# ----------------------------------------------------------------------------
# Repair and sizing leave the structure as designed.
set report [open $build_dir/reports/10_clock_tree.structure.rpt w]
puts $report [format "%-24s %-22s %9s %9s %6s %12s" cell master x y fanout "arrival (ps)"]
foreach buffer $structure_cells {
  set output [$buffer findITerm Y]
  lassign [$buffer getLocation] x y
  set pin [get_pins [$buffer getName]/Y]
  puts $report [format "%-24s %-22s %9.2f %9.2f %6d %12.1f" [$buffer getName] [[$buffer getMaster] getName] \
    [to_um $x] [to_um $y] [expr {[llength [[$output getNet] getITerms]] - 1}] [get_property $pin arrival_max_rise]]
}
puts $report ""
puts $report [format "%-24s %6s %10s %10s %10s" tap sinks "mean (ps)" "min (ps)" "max (ps)"]
dict for {region arrival} $arrivals {
  lassign $arrival mean earliest latest_sink count
  puts $report [format "%-24s %6d %10.1f %10.1f %10.1f" $region $count $mean $earliest $latest_sink]
}
puts $report [format "%-24s %6d" pads $pads_kept]
close $report

foreach buffer $structure_cells {
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
}
puts "clock structure: [llength $structure_cells] cells, [dict size $taps] taps, $pads_kept pads"
