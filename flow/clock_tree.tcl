# ============================================================================
# clock_tree.tcl: register clock tree with the macros on it
# ============================================================================
source flow/common.tcl
source flow/backend.tcl
load_backend_stage 8_detail_place 0
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder gives SRAMs and register files a tree of their own, which
# clocks them far from their flops. Their clock pins are taken off before the
# tree is built and hung on its leaves afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength [get_property $pin clocks]] == 0} continue
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
if {[info exists clock_structure]} {
  source flow/clock_structure.tcl
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
}

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pins, fed from the
# parent net of the nearest leaf of its own source's tree. A macro clock pin
# loads as much as 50 flops, and one added to a leaf net came 40 to 55 ps
# after the flops.
proc source_net_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1 || [string match ICG* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [lindex $inputs 0]
  }
}

set leaf_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    foreach driver_iterm [$net getITerms] {
      if {[$driver_iterm isOutputSignal]} {
        dict set leaf_drivers [[$driver_iterm getInst] getName] [$driver_iterm getInst]
      }
    }
  }
}

set macro_groups {}
foreach entry $macro_clock_pins {
  lassign $entry iterm source_name
  dict lappend macro_groups [list [[$iterm getInst] getName] $source_name] $iterm
}

set dbu [$block getDbUnitsPerMicron]
set buffer_count 0
dict for {key iterms} $macro_groups {
  lassign $key macro_name source_name
  set macro [$block findInst $macro_name]
  set box [$macro getBBox]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }

  set best ""
  set best_distance 1e30
  dict for {name driver} $leaf_drivers {
    set input ""
    foreach driver_iterm [$driver getITerms] {
      if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
        set input [$driver_iterm getNet]
      }
    }
    if {$input eq "" || [[source_net_of $input] getName] ne $source_name} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of the tree of $source_name for $macro_name"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "clkbuf_macro_$buffer_count"]
  set net [odb::dbNet_create $block "clknet_macro_$buffer_count"]
  $net setSigType CLOCK
  foreach driver_iterm [$best getITerms] {
    set name [[$driver_iterm getMTerm] getName]
    if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
      # A structure's tap net is dont_touch, and a tap may feed leaves
      # directly: the macro's buffer joins it all the same.
      set feed [$driver_iterm getNet]
      set held [$feed isDoNotTouch]
      $feed setDoNotTouch 0
      [$buffer findITerm $name] connect $feed
      $feed setDoNotTouch $held
    } elseif {[$driver_iterm isOutputSignal]} {
      [$buffer findITerm $name] connect $net
    }
  }
  foreach iterm $iterms {
    $iterm connect $net
  }

  # Just outside the macro edge that holds its pins
  set gap [expr {round(2.0 * $dbu)}]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $buffer_x [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d clock pins on %s, beside %s" $macro_name [llength $iterms] [$buffer getName] [$best getName]]
  incr buffer_count
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {![report_clock_tree $build_dir/reports/10_clock_tree.tree.rpt]} {
  write_db $build_dir/10_clock_tree.failed.odb
  error "clock tree: over the limits, see $build_dir/reports/10_clock_tree.tree.rpt"
}
save_stage 10_clock_tree
