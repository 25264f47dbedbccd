# ============================================================================
# bus_strip_eco.tcl: repeaters on bus pieces that miss setup or slew
# ============================================================================
# Sourced by the ECO stage at a level that sets bus_memory, once the clock
# branches are balanced and the routed database is extracted. Bus nets are
# held from repair (flow/bus_plan.tcl), so a piece that the router lengthened
# keeps its delay and slew through every later stage: on the top of commit
# dfe4d31 one far piece ran 513 um for a 281 um span and missed setup by
# 11.7 ps, and in the release 1.1 build the routes ran up to 2.26 times their
# span, so that sign-off read 64 receiving pins over the slew limit at SS, up
# to 454.8 ps (runs/feedthrough_bus_pieces.txt). Each piece gets one repeater
# (a) if it runs farther than bus_piece_limit pin to pin and its receiving
# pin has less than the ECO's setup margin, or (b) if the slew at its
# receiving pin at SS is over its aim. The repeater stands at the free
# top site, in a strip or a channel, that splits the piece into the two
# shortest halves, and both halves are routed again. The repeaters carry the
# bus plan's names, so the bus report and the cell classes count them as bus
# repeaters.
source flow/bus_nets.tcl
source flow/eco_edit.tcl

set core_box [$block getCoreArea]
set core [list [microns [$core_box xMin]] [microns [$core_box yMin]] \
               [microns [$core_box xMax]] [microns [$core_box yMax]]]

# Partition outlines, widened by the halo and the site margin, where no
# repeater can stand
set keep_out [expr {$macro_halo + $bus_site_margin}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[microns [$box xMin]] - $keep_out}] [expr {[microns [$box yMin]] - $keep_out}] \
                        [expr {[microns [$box xMax]] + $keep_out}] [expr {[microns [$box yMax]] + $keep_out}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

proc free_site {x y} {
  global blocked core
  lassign $core cx0 cy0 cx1 cy1
  if {$x < $cx0 + 1.0 || $x > $cx1 - 1.0 || $y < $cy0 + 1.0 || $y > $cy1 - 1.0} {
    return 0
  }
  foreach box $blocked {
    if {[inside $x $y $box]} {
      return 0
    }
  }
  return 1
}

proc span {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The free site that splits a piece into the two shortest halves: points
# every micron along both L-shaped ways between the pins, each moved out of
# a partition outline to the nearest edge beyond it where it lies inside one.
proc split_site {from to} {
  global blocked
  lassign $from x0 y0
  lassign $to x1 y1
  set points {}
  set steps [expr {max(1, int(ceil([span $from $to])))}]
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner xc yc
    foreach leg [list [list $x0 $y0 $xc $yc] [list $xc $yc $x1 $y1]] {
      lassign $leg ax ay bx by
      set n [expr {max(1, int(ceil(abs($bx - $ax) + abs($by - $ay))))}]
      for {set i 0} {$i <= $n} {incr i} {
        lappend points [list [expr {$ax + ($bx - $ax) * $i / double($n)}] [expr {$ay + ($by - $ay) * $i / double($n)}]]
      }
    }
  }
  set best ""
  set best_cost inf
  foreach point $points {
    lassign $point x y
    set candidates [list $point]
    foreach box $blocked {
      if {[inside $x $y $box]} {
        lassign $box bx0 by0 bx1 by1
        set candidates [list [list [expr {$bx0 - 0.5}] $y] [list [expr {$bx1 + 0.5}] $y] \
                             [list $x [expr {$by0 - 0.5}]] [list $x [expr {$by1 + 0.5}]]]
        break
      }
    }
    foreach candidate $candidates {
      if {![free_site {*}$candidate]} continue
      set cost [expr {max([span $from $candidate], [span $candidate $to])}]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "bus strip: no free site between ([join $from ,]) and ([join $to ,])"
  }
  return $best
}

# Input pin limits of the partitions' views at SS. A piece that ends on a pin
# with a lower limit than the top's cells aims bus_eco_limit_share of it.
proc view_input_limits {} {
  global partition_views
  set limits [dict create]
  foreach {module view_dir} $partition_views {
    set stream [open $view_dir/${module}_ss.lib]
    set pin ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
      } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.]+)} $line -> value]} {
        dict set limits $module/$pin $value
        set pin ""
      }
    }
    close $stream
  }
  return $limits
}
set view_limits [view_input_limits]

proc piece_aim {receiver} {
  global view_limits bus_eco_slew bus_eco_limit_share
  set key [[[$receiver getInst] getMaster] getName]/[[$receiver getMTerm] getName]
  if {[dict exists $view_limits $key]} {
    return [expr {min($bus_eco_slew, $bus_eco_limit_share * [dict get $view_limits $key])}]
  }
  return $bus_eco_slew
}

# A top buffer to be upsized, with its line in the report
proc upsize_entry {driver receiver slew} {
  global strip_report bus_eco_upsize
  set inst [$driver getInst]
  puts $strip_report [format "%-44s %-44s %8.1f %9s %9.1f %-6s %s" \
                        [$inst getName]/[[$driver getMTerm] getName] \
                        [[$receiver getInst] getName]/[[$receiver getMTerm] getName] \
                        [span [pin_centre $driver] [pin_centre $receiver]] - $slew upsize $bus_eco_upsize]
  return $inst
}

# The pieces are chosen again on the extracted routes after each round, up to
# bus_eco_rounds, since the routes of one round move the slews of others. The
# router's markers of round k > 1 go to 15_eco.strip<k>.drc.rpt.
set strip_report [open $build_dir/reports/15_eco.strip.rpt w]
for {set strip_round 1} {$strip_round <= $bus_eco_rounds} {incr strip_round} {
  set round_drc_file $strip_drc_file
  if {$strip_round > 1} {
    extract_for_timing
    set round_drc_file [string map [list .strip. .strip$strip_round.] $strip_drc_file]
  }
  # Pieces: a held two-pin net with a partition's bus pin at one end at least
  puts $strip_report "round $strip_round"
  puts $strip_report [format "%-44s %-44s %8s %9s %9s %-6s %s" driver receiver span_um slack_ps slew_ps reason site]
  set far {}
  set upsize {}
  set reroute {}
  set by_slack 0
  set by_slew 0
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [llength [$net getBTerms]] > 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    set partition_pin 0
    set driver ""
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] isBlock] && [bus_pin $iterm]} {
        set partition_pin 1
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {!$partition_pin || $driver eq ""} continue
    set receiver [lindex [lsearch -all -inline -not -exact $iterms $driver] 0]
    # A piece to or from a feedthrough pin stays whole: those pins stand inside
    # the memory partition under their bit's M6 track, and a strip repeater
    # between the two ends of that track made the router take the other half
    # round the strip, up to 370 um for 67 um of span and 775 ps of slew at SS
    # (first trial of this stage, runs/bus_slew_eco.rst). Where such a piece
    # is over the slew aim and a top repeater drives it, that repeater takes
    # the stronger bus_eco_upsize in place.
    set feedthrough 0
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] isBlock] && [feedthrough_partner $iterm] ne ""} {
        set feedthrough 1
      }
    }
    if {$feedthrough} {
      set driver_inst [$driver getInst]
      if {![[$driver_inst getMaster] isBlock] && [[$driver_inst getMaster] getName] eq $bus_repeater} {
        set receiver_name "[[$receiver getInst] getName]/[[$receiver getMTerm] getName]"
        set slew [get_property [get_pins [sta_name $receiver_name]] slew_max]
        if {$slew > [piece_aim $receiver]} {
          lappend upsize [upsize_entry $driver $receiver $slew]
        }
      } elseif {[[$driver_inst getMaster] isBlock]} {
        # A piece that the memory partition drives, from a feedthrough
        # repeater or a bus output, can take neither a repeater nor a larger
        # driver here. Over the aim, it loses its wires and is routed again
        # with the round's other edits, since the first route can run it
        # twice its span round the crowded north band.
        set receiver_name "[[$receiver getInst] getName]/[[$receiver getMTerm] getName]"
        set slew [get_property [get_pins [sta_name $receiver_name]] slew_max]
        if {$slew > [piece_aim $receiver]} {
          lappend reroute $net
          puts $strip_report [format "%-44s %-44s %8.1f %9s %9.1f %-6s" \
                                [[$driver getInst] getName]/[[$driver getMTerm] getName] $receiver_name \
                                [span [pin_centre $driver] [pin_centre $receiver]] - $slew route]
        }
      }
      continue
    }
    set from [pin_centre $driver]
    set to   [pin_centre $receiver]
    set piece_span [span $from $to]
    set driver_name   "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set receiver_name "[[$receiver getInst] getName]/[[$receiver getMTerm] getName]"
    set receiver_pin [get_pins [sta_name $receiver_name]]
    set slack [get_property $receiver_pin slack_max]
    set slew  [get_property $receiver_pin slew_max]
    if {$piece_span > $bus_piece_limit && $slack < $eco_setup_margin} {
      set reason slack
      incr by_slack
    } elseif {$slew > [piece_aim $receiver]} {
      set reason slew
      incr by_slew
    } else {
      continue
    }
    lassign [split_site $from $to] x y
    lappend far [list $net $x $y [$driver getInst]]
    puts $strip_report [format "%-44s %-44s %8.1f %9.1f %9.1f %-6s (%.1f, %.1f)" \
                          $driver_name $receiver_name $piece_span $slack $slew $reason $x $y]
  }
  puts $strip_report "\n$by_slack pieces over $bus_piece_limit um under the $eco_setup_margin ps setup margin,\
    $by_slew more over $bus_eco_slew ps of slew at SS or their pins' aims"

  # Scan enable pins of the partitions
  # The top's repair sizes the buffer in front of each partition's scan_en
  # pin to the pin's own limit in the view, with no margin for sign-off's
  # extraction. A top buffer that drives such a pin over scan_enable_slew
  # takes bus_eco_upsize in place.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm scan_en]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[[$driver_inst getMaster] isBlock] || ![string match BUF* $master] || $master eq $bus_eco_upsize} continue
    set receiver_name "[$inst getName]/scan_en"
    set slew [get_property [get_pins [sta_name $receiver_name]] slew_max]
    if {$slew > $scan_enable_slew} {
      lappend upsize [upsize_entry $driver $iterm $slew]
    }
  }

  set upsize [lsort -unique $upsize]
  if {[llength $far] == 0 && [llength $upsize] == 0 && [llength $reroute] == 0} {
    puts "bus strip: round $strip_round, no piece under the setup margin or over the slew"
    break
  } else {
    set locked [eco_edit_begin]
    set nets $reroute
    foreach entry $far {
      lassign $entry net x y driver
      set name [$net getName]
      unset_dont_touch [get_nets [sta_name $name]]

      # A piece from a channel repeater has a dont_touch driver, which the
      # buffer insertion refuses: it is released for the insertion alone.
      set held_driver [expr {![[$driver getMaster] isBlock] && [$driver isDoNotTouch]}]
      if {$held_driver} {
        unset_dont_touch [get_cells [sta_name [$driver getName]]]
      }
      set buffer [insert_buffer -buffer_cell $bus_repeater -net [get_nets [sta_name $name]] -location [list $x $y] \
                    -buffer_name bus_repeater_strip -net_name bus_piece_strip]
      if {$held_driver} {
        set_dont_touch [get_cells [sta_name [$driver getName]]]
      }
      set inst [$block findInst [get_full_name $buffer]]
      foreach iterm [$inst getITerms] {
        set piece [$iterm getNet]
        if {$piece ne "NULL" && [$piece getSigType] eq "SIGNAL"} {
          lappend nets $piece
        }
      }
    }

    # Upsized repeaters are held too; each may move to fit its wider master,
    # and keeps its placement status after the edit.
    set statuses {}
    foreach inst $upsize {
      set cell [get_cells [sta_name [$inst getName]]]
      set held [$inst isDoNotTouch]
      if {$held} {
        unset_dont_touch $cell
      }
      replace_cell $cell $bus_eco_upsize
      if {$held} {
        set_dont_touch $cell
      }
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set piece [$iterm getNet]
        if {$piece ne "NULL" && [$piece getSigType] eq "SIGNAL"} {
          lappend nets $piece
        }
      }
    }
    foreach net [lsort -unique $nets] {
      set_dont_touch [get_nets [sta_name [$net getName]]]
    }
    foreach inst [$block getInsts] {
      if {[string match bus_repeater_strip* [$inst getName]]} {
        set_dont_touch [get_cells [sta_name [$inst getName]]]
      }
    }
    eco_edit_end $locked $nets $round_drc_file
    foreach {inst status} $statuses {
      if {$status ne "LOCKED"} {
        $inst setPlacementStatus $status
      }
    }
    puts $strip_report "\n[llength $far] strip repeaters, [llength $upsize] repeaters upsized,\
      [llength $reroute] pieces routed again\n"
    puts "bus strip: round $strip_round, [llength $far] strip repeaters, [llength $upsize] repeaters upsized,\
      [llength $reroute] pieces routed again"
  }
}
close $strip_report
