# ============================================================================
# floorplan.tcl: die, macros and pins
# ============================================================================
source flow/common.tcl

read_verilog $env(NETLIST)
link_design $level
read_constraints

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [core_inside $die_width $die_height] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]

# ----------------------------------------------------------------------------
# Macro stacks
# ----------------------------------------------------------------------------
# Macros are found by name pattern, with the escapes of the netlist removed.
proc macros_matching {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
}

# Each stack is filled from macro_stack_top downwards, in name order, flush with
# its core edge and on the row and site grid.
set placed {}
if {![info exists macro_stacks]} {
  set macro_stacks {}
}
foreach stack $macro_stacks {
  lassign $stack pattern column orient
  set members [macros_matching $pattern]
  if {[llength $members] == 0} {
    error "macro stack $pattern matches no macro"
  }

  set top [expr {round($macro_stack_top * $dbu)}]
  foreach inst $members {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    if {$column eq "west"} {
      set x [$core xMin]
    } else {
      set x [expr {[$core xMax] - $width}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    }
    set y [expr {$top - $height}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend placed [$inst getName]
    set top $y
  }
}

# ----------------------------------------------------------------------------
# Macro slots
# ----------------------------------------------------------------------------
# A slot holds exactly one macro, at a corner given from the core origin.
if {![info exists macro_slots]} {
  set macro_slots {}
}
foreach slot $macro_slots {
  lassign $slot pattern x y orient
  set members [macros_matching $pattern]
  if {[llength $members] != 1} {
    error "macro slot $pattern matches [llength $members] macros"
  }
  set inst [lindex $members 0]
  $inst setOrient $orient
  $inst setLocation [expr {[$core xMin] + round($x * $dbu)}] [expr {[$core yMin] + round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend placed [$inst getName]
}

# Macros that no stack or slot names would be left to the placer.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
    error "macro [$inst getName] is in no stack or slot"
  }
}

# ----------------------------------------------------------------------------
# Partition pins on the tracks
# ----------------------------------------------------------------------------
# A partition's pins stand on its own tracks. The router reaches them only if
# they also stand on the level's, so each partition is moved, on the site and
# row grid, by the least amount that puts its pins on each layer onto the
# level's tracks there, down or west where both ways are as far. Moved up by
# 1.08 um, the link partitions left 4.9 um for the north pins, and the
# detailed route ended with 731 markers, most of them there.
proc least_move {miss step grid offset} {
  for {set move 0} {$move < $step * $grid} {incr move} {
    foreach candidate [list [expr {-$move}] $move] {
      if {($candidate + $miss) % $step == 0 && ($candidate + $offset) % $grid == 0} {
        return $candidate
      }
    }
  }
  error "no move puts the pins on the tracks"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $macro_masters} continue
  set misses {x {} y {}}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set axis x
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      lassign [$grid getGridPatternX 0] origin count step
    } else {
      set axis y
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [$grid getGridPatternY 0] origin count step
    }
    set miss [list [expr {($centre - $origin) % $step}] $step]
    set before [dict get $misses $axis]
    if {$before ne "" && $before ne $miss} {
      error "partition [$inst getName]: pins on [$layer getName] lie on no common track grid"
    }
    dict set misses $axis $miss
  }
  lassign [$inst getLocation] x y
  set dx 0
  set dy 0
  if {[dict get $misses x] ne ""} {
    set dx [least_move {*}[dict get $misses x] $site_width [expr {$x - [$core xMin]}]]
  }
  if {[dict get $misses y] ne ""} {
    set dy [least_move {*}[dict get $misses y] $row_height [expr {$y - [$core yMin]}]]
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
  puts [format "%s moved by %d, %d database units onto the tracks" [$inst getName] $dx $dy]
}

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# A pattern without wildcards is looked up by name, to keep wide buses quick.
proc ports_matching {patterns} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] 1
  }
  set names {}
  foreach pattern $patterns {
    if {![regexp {(^|[^\\])[*?]} $pattern]} {
      set name [string map {\\ {}} $pattern]
      if {![dict exists $ports $name]} {
        error "no port $name"
      }
      lappend names $name
      continue
    }
    foreach name [dict keys $ports] {
      if {[string match $pattern $name]} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

# Pins that the level places itself, ahead of the rest
if {[info exists fixed_pins]} {
  foreach pin $fixed_pins {
    lassign $pin name layer x y width height to_edge
    set options [expr {$to_edge ? "-force_to_die_boundary" : ""}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] {*}$options
  }
  puts "fixed pins: [llength $fixed_pins]"
}

foreach {edge range patterns} $pin_edges {
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    error "pin edge $edge: no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$range
}

# Scan pins in chain order from west to east, so that chain k takes the k-th
# column of flops after placement. A level whose pin_edges place its scan
# pins (scan_pins_in_edges) leaves them out of the group.
set scan_names [ports_matching scan_en]
if {![info exists scan_pins_in_edges] || !$scan_pins_in_edges} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set_io_pin_constraint -pin_names $scan_names -region $scan_pin_edge:* -group -order

lassign $pin_layers hor_layer ver_layer
set die [$block getDieArea]
set clock_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name $clock_pin -layer $ver_layer -location [list $clock_x [expr {[$die yMin] / double($dbu)}]] \
  -force_to_die_boundary

# Pins stand pin_spacing tracks apart, one unless the level sets more.
if {![info exists pin_spacing]} {
  set pin_spacing 1
}
place_pins -hor_layers $hor_layer -ver_layers $ver_layer -min_distance $pin_spacing -min_distance_in_tracks \
  -corner_avoidance 2

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# A macro must lie in the core, on the site grid, and clear of the others.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    error "macro [$inst getName] is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
        [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

save_stage 2_floorplan
