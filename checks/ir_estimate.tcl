# ============================================================================
# ir_estimate.tcl: early static IR drop of the top grid
# ============================================================================
source checks/kit.tcl

set database  [require_file $env(DATABASE)]
set out_dir   $env(OUT_DIR)
set activity  $env(ACTIVITY)
set corner    tt
set supply    [dict get $supply_volts $corner]

# The top's share of the 3% per rail
set top_share_pct 2.5

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Each rail has its own bumps on a 40 um pitch, one on each of its M9 straps
# every 40 um along it. The two rails are offset by half a pitch along the
# straps, and the rows of both are centred on the die. The pad is assumed
# 16 um square, and its source takes the strap under it.
set bump_pitch   40.0
set bump_pad     16.0
set bump_offset  {VDD 0.0 VSS 20.0}

# BUMP_ROWS=mesh puts each rail's rows on its own M8 straps instead. The
# rails are solved apart, so this gives the drop of a mesh whose M8 straps
# follow the bump rows of their rail.
set bump_rows    [expr {[info exists env(BUMP_ROWS)] ? $env(BUMP_ROWS) : "interleaved"}]
if {$bump_rows ni {interleaved mesh}} {
  error "BUMP_ROWS must be interleaved or mesh, not $bump_rows"
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# SRAM and register file power at full rate, in mW each
set macro_mw {
  fakeram_256x128    2.0
  fakeram7_128x64    0.8
  fakeregfile_64x64  1.2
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

read_kit_libraries $corner
read_db $database
set_upper_layer_rc
read_sdc constraints/hxu_top_func.sdc
set_power_activity -global -activity $activity -duty 0.5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A partition's cells at the stated activity, plus its macros at the figures
# above. The power is set on its instance, whose supply pins are the M5
# straps over its whole area.
set partition_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set module [$master getName]
  set record [read_record $env(POWER_$module)]
  if {[dict get $record activity] != $activity} {
    error "$module: power at activity [dict get $record activity], not $activity"
  }
  set sram_w 0.0
  dict for {macro count} [lindex [dict get $record macros] 0] {
    if {![dict exists $macro_mw $macro]} {
      error "$module: no power figure for $macro"
    }
    set sram_w [expr {$sram_w + $count * [dict get $macro_mw $macro] * 1e-3}]
  }
  set cell_w  [dict get $record cell_power_w]
  set total_w [expr {$cell_w + $sram_w}]
  set area    [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set_pdnsim_inst_power -inst [$inst getName] -power $total_w
  lappend partition_rows [list [$inst getName] $module [dict get $record cells] $cell_w $sram_w $total_w \
                               [expr {$total_w / ($area * 1e-6)}]]
}
if {[llength $partition_rows] == 0} {
  error "the top has no partition instances"
}
set top_record [read_record $env(POWER_hxu_top)]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set die    [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]

# Centres of a net's straps on one layer, across them (x on M9, y on M8)
proc strap_centres {net layer} {
  global dbu
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        if {[$box getDY] > [$box getDX]} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } else {
          lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  lsort -real -unique $centres
}

set results {}
foreach {rail volts} [list VDD $supply VSS 0.0] {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "no supply net $rail"
  }
  set straps [strap_centres $net M9]
  if {[llength $straps] == 0} {
    error "$rail: no M9 straps"
  }
  if {$bump_rows eq "mesh"} {
    set rows [strap_centres $net M8]
  } else {
    set count [expr {floor($height / ($bump_pitch / 2)) - 1}]
    set first [expr {($height - $count * $bump_pitch / 2) / 2 + [dict get $bump_offset $rail]}]
    set rows {}
    for {set y $first} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
      lappend rows $y
    }
  }
  if {[llength $rows] == 0} {
    error "$rail: no bump rows"
  }
  set sources [open $out_dir/$rail.sources w]
  set bumps 0
  foreach x $straps {
    foreach y $rows {
      puts $sources [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad $volts]
      incr bumps
    }
  }
  close $sources

  set_pdnsim_net_voltage -net $rail -voltage $supply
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
lappend lines "Grid of $database, M8/M9 mesh as built. Power estimated, not from a workload:"
lappend lines "every signal net at activity $activity, clock at 1.0 GHz, macros at the specification's figures."
lappend lines "Bumps: $bump_pitch um pitch per rail, $bump_pad um pads, rows $bump_rows."
lappend lines ""
lappend lines [format "%-10s %-9s %7s %9s %9s %9s %8s" instance level cells cells_mw macros_mw total_mw W/mm2]
foreach row $partition_rows {
  lassign $row name module cells cell_w sram_w total_w density
  lappend lines [format "%-10s %-9s %7d %9.2f %9.2f %9.2f %8.2f" $name $module $cells \
    [expr {$cell_w * 1e3}] [expr {$sram_w * 1e3}] [expr {$total_w * 1e3}] $density]
}
lappend lines [format "%-10s %-9s %7d %9.2f %9s %9s %8s" top hxu_top [dict get $top_record cells] \
  [expr {[dict get $top_record cell_power_w] * 1e3}] - - -]
lappend lines ""
lappend lines [format "%-5s %6s %10s %8s %8s %s" rail bumps drop_mv drop_pct share result]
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
