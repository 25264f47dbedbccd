# ============================================================================
# ir_estimate.tcl: early static IR drop of the top grid
# ============================================================================
source checks/kit.tcl

set placed_def [require_file $env(PLACED_DEF)]
set out_dir   $env(OUT_DIR)
set activity  $env(ACTIVITY)
set corner    tt
set supply    [dict get $supply_volts $corner]

# The top's share of the 3% per rail
set top_share_pct 2.5

# ----------------------------------------------------------------------------
# Solver inputs
# ----------------------------------------------------------------------------
# The same feed as sign-off: its bump feed points (1.6 um squares on the M9
# straps under each 16 um pad), each partition at the power of its own
# sign-off run, and the kit's sheet and cut resistances that sign-off uses in
# place of the platform's, which give M8 and M9 almost none.
set sources_file [require_file $env(SOURCES)]
set source_size  1.6

# layer  ohms a square or a cut
set layer_ohms {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487  V4 11.8
  M5 0.463  V5 11.8  M6 0.38   V6 8.2   M7 0.401  V7 8.2   M8 0.401  V8 6.3
  M9 0.401
}

# Feed points of one rail from the sign-off configuration
proc read_sources {path rail} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp "sources\\.$rail = \\\[(.*?)\n\\\]" $text -> body]} {
    error "$path: no sources of $rail"
  }
  set points {}
  foreach line [split [string trim $body] \n] {
    if {![regexp {^\s*\["(M[0-9])", ([0-9.]+), ([0-9.]+)\],?\s*$} $line -> layer x y]} {
      error "$path: unparsed line '$line'"
    }
    lappend points [list $layer $x $y]
  }
  return $points
}

proc read_record {path} {
  set stream [open [require_file $path]]
  set record {}
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\w+)\s+(.*)$} $line -> key value]} {
      close $stream
      error "$path: unparsed line '$line'"
    }
    dict set record $key $value
  }
  close $stream
  return $record
}

# Power of a partition's own sign-off run, in W. The run's figures give it as
# a bare number, the check's own entry as an object.
proc run_power_w {path} {
  set stream [open [require_file $path]]
  set text [read $stream]
  close $stream
  if {![regexp {"power_mw": ([0-9.eE+-]+)[,\s\}]} $text -> power_mw]} {
    error "$path: no power_mw figure"
  }
  expr {$power_mw * 1e-3}
}

read_kit_libraries $corner
# Sign-off feeds each partition's whole power into the midpoint of each of
# its supply pins, whence it flows along the pin's M5 strap to the top's
# vias. The solver here spreads an instance's power over every node where the
# grid meets its pins, and so read a fifth of sign-off's drop at the
# partitions (0.18 mA at each of 16 crossings of a link partition's pin, where
# sign-off passed 6 mA through the M6 to M7 via at its midpoint). Each
# partition is therefore read with its supply pins cut down to a square at
# their midpoint, and its pins' whole shapes are added to the top's supply
# nets as straps, which carry the current to the vias.
set pin_half 0.06

# Supply pin shapes of a LEF abstract: {rail layer x0 y0 x1 y1} in microns
proc supply_rects {lef} {
  set in [open [require_file $lef]]
  set rail ""
  set layer ""
  set rects {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> name]} {
      set rail $name
    } elseif {$rail ne "" && [regexp "^\\s*END\\s+$rail\\s*\$" $line]} {
      set rail ""
    } elseif {$rail ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$rail ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
      lappend rects [list $rail $layer $x0 $y0 $x1 $y1]
    } elseif {$rail ne "" && [regexp {^\s*(RECT|POLYGON|VIA)\M} $line]} {
      close $in
      error "$lef: unparsed supply pin shape '$line'"
    }
  }
  close $in
  if {[llength $rects] == 0} {
    error "$lef: no supply pin shapes"
  }
  return $rects
}

# The abstract with every supply pin shape cut to a square at its midpoint
proc cut_supply_pins {lef_in lef_out} {
  global pin_half
  set in [open [require_file $lef_in]]
  set out [open $lef_out w]
  set rail ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> name]} {
      set rail $name
    } elseif {$rail ne "" && [regexp "^\\s*END\\s+$rail\\s*\$" $line]} {
      set rail ""
    } elseif {$rail ne "" && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> head x0 y0 x1 y1]} {
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      set line [format "%s%.3f %.3f %.3f %.3f ;" $head [expr {$x - $pin_half}] [expr {$y - $pin_half}] \
                  [expr {$x + $pin_half}] [expr {$y + $pin_half}]]
    }
    puts $out $line
  }
  close $in
  close $out
}

read_kit_lefs
set partition_lefs [dict create {*}$env(PARTITION_LEFS)]
dict for {module lef} $partition_lefs {
  cut_supply_pins $lef $out_dir/${module}_cut.lef
  read_lef $out_dir/${module}_cut.lef
}
read_def $placed_def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set swires {}
foreach rail {VDD VSS} {
  if {[$block findNet $rail] eq "NULL"} {
    error "no supply net $rail"
  }
  dict set swires $rail [odb::dbSWire_create [$block findNet $rail] ROUTED]
}
set pin_straps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![dict exists $partition_lefs [$master getName]]} {
    error "no abstract given for the partition [$inst getName] ([$master getName])"
  }
  lassign [$inst getLocation] ox oy
  set width  [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach rect [supply_rects [dict get $partition_lefs [$master getName]]] {
    lassign $rect rail layer x0 y0 x1 y1
    lassign [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}] x0 y0 x1 y1
    switch $orient {
      R0      {}
      MY      { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      MX      { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      R180    { lassign [list [expr {$width - $x1}] [expr {$width - $x0}] \
                              [expr {$height - $y1}] [expr {$height - $y0}]] x0 x1 y0 y1 }
      default { error "[$inst getName]: orientation $orient is not handled" }
    }
    odb::dbSBox_create [dict get $swires $rail] [$tech findLayer $layer] \
      [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}] STRIPE
    incr pin_straps
  }
}
set_upper_layer_rc
set tech [ord::get_db_tech]
dict for {layer ohms} $layer_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
read_sdc constraints/hxu_top_func.sdc
set_power_activity -global -activity $activity -duty 0.5

# Each partition takes the power of its own run, set on its instance, which
# the solver feeds into the midpoints of its supply pins.
set partition_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set module  [$master getName]
  set total_w [run_power_w $env(RUN_$module)]
  set area    [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set_pdnsim_inst_power -inst [$inst getName] -power $total_w
  lappend partition_rows [list [$inst getName] $module $total_w [expr {$total_w / ($area * 1e-6)}]]
}
if {[llength $partition_rows] == 0} {
  error "the top has no partition instances"
}
set top_record [read_record $env(POWER_hxu_top)]

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------
set results {}
foreach {rail volts} [list VDD $supply VSS 0.0] {
  if {[$block findNet $rail] eq "NULL"} {
    error "no supply net $rail"
  }
  set points [read_sources $sources_file $rail]
  set sources [open $out_dir/$rail.sources w]
  foreach point $points {
    lassign $point layer x y
    if {$layer ne "M9"} {
      error "$rail: feed point on $layer, not on M9"
    }
    puts $sources [format "%.3f, %.3f, %.1f, %.3f" $x $y $source_size $volts]
  }
  close $sources
  set bumps [llength $points]

  set_pdnsim_net_voltage -net $rail -voltage $volts
  analyze_power_grid -net $rail -vsrc $out_dir/$rail.sources -voltage_file $out_dir/$rail.voltage.csv \
    -error_file $out_dir/$rail.errors

  # Worst pin, and worst pin of each partition
  set stream [open $out_dir/$rail.voltage.csv]
  if {[gets $stream] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $stream
    error "$rail.voltage.csv: unexpected header"
  }
  set worst 0.0
  set worst_at ""
  set by_instance {}
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $stream
      error "$rail.voltage.csv: unparsed line '$line'"
    }
    lassign $fields instance terminal layer x y voltage
    set drop [expr {$rail eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$instance ($x, $y)"
    }
    if {![dict exists $by_instance $instance] || $drop > [dict get $by_instance $instance]} {
      dict set by_instance $instance $drop
    }
  }
  close $stream
  dict set results $rail [list $bumps $worst $worst_at $by_instance]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines "Early static IR drop of the top grid at $corner ([format %.2f $supply] V)"
lappend lines "Grid of $placed_def as built, with the kit's sheet and cut resistances."
lappend lines "Partitions fed at the midpoint of each of their $pin_straps supply pin shapes, which carry it as straps."
lappend lines "Partitions at their own sign-off runs' power, top cells at activity $activity."
lappend lines "Feed points: [file tail $sources_file], $source_size um squares on M9."
lappend lines ""
lappend lines [format "%-10s %-9s %9s %8s" instance level power_mw W/mm2]
foreach row $partition_rows {
  lassign $row name module total_w density
  lappend lines [format "%-10s %-9s %9.2f %8.2f" $name $module [expr {$total_w * 1e3}] $density]
}
lappend lines [format "%-10s %-9s %9.2f %8s" top hxu_top [expr {[dict get $top_record cell_power_w] * 1e3}] -]
lappend lines ""
lappend lines [format "%-5s %6s %10s %8s %8s %s" rail points drop_mv drop_pct share result]
set status 0
dict for {rail result} $results {
  lassign $result bumps worst worst_at
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= $top_share_pct ? "within" : "over"}]
  if {$verdict eq "over"} {
    set status 1
  }
  lappend lines [format "%-5s %6d %10.2f %8.3f %8.1f %s, worst at %s" $rail $bumps [expr {$worst * 1e3}] \
    $percent $top_share_pct $verdict $worst_at]
}
lappend lines ""
lappend lines "Worst drop at each partition's supply pins (mV)"
foreach row $partition_rows {
  set name [lindex $row 0]
  set values {}
  dict for {rail result} $results {
    set by_instance [lindex $result 3]
    if {![dict exists $by_instance $name]} {
      error "$rail: no voltage at the pins of $name"
    }
    lappend values [format "%s %.2f" $rail [expr {[dict get $by_instance $name] * 1e3}]]
  }
  lappend lines [format "%-10s %s" $name [join $values ", "]]
}

set file [open $out_dir/ir_estimate.rpt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
exit $status
