# ============================================================================
# scan_stitch.tcl: scan chains by location
# ============================================================================
source flow/common.tcl
load_stage 6_global_place

set block [ord::get_db_block]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }
proc by_x {a b} { expr {[x_of $a] - [x_of $b]} }
proc by_y {a b} { expr {[y_of $a] - [y_of $b]} }

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The flops are cut into equal columns from west to east. Each chain climbs the
# west half of its column and comes down the east half, so both of its ends lie
# near its scan pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flops [lsort -command by_x $flops]
set total [llength $flops]
if {$total < 2 * $scan_chains} {
  error "only $total scan flops for $scan_chains chains"
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
  set column [lrange $flops $first $last]
  set half [expr {[llength $column] / 2}]
  set up   [lsort -command by_y [lrange $column 0 [expr {$half - 1}]]]
  set down [lsort -decreasing -command by_y [lrange $column $half end]]
  lappend chains [concat $up $down]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set report [open $build_dir/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]

  # A partition's chain starts at its scan_in port. At the top, chain k has
  # passed every partition and starts at the last one's scan_out[k].
  if {[info exists scan_partitions]} {
    set last_partition [lindex $scan_partitions end]
    set partition [$block findInst $last_partition]
    if {$partition eq "NULL"} {
      error "no instance $last_partition for the start of the chains"
    }
    set start [$partition findITerm "scan_out\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
      error "$last_partition has no connected pin scan_out\[$chain\]"
    }
    set from [$start getNet]
    set where ", after $last_partition"
  } else {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set from [$scan_in getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $from
    }
    set where ""
  }
  set first_net $from

  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $from
    set from [net_of [$flop findITerm QN] "[$flop getName]_scan"]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $from

  # At the top the RTL drives scan_out from the last partition. That net
  # keeps the port's name once the port has left it, which the netlist writer
  # would print as the port itself, so it is renamed.
  if {[info exists scan_partitions]} {
    if {$old ne $first_net} {
      error "scan_out\[$chain\] is not driven by $last_partition in the netlist"
    }
    $old rename "${last_partition}_scan_out_$chain"
    set old "NULL"
  }

  # The tie behind a partition's scan_out, and its drivers, are removed.
  if {$old ne "NULL"} {
    set pending {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pending [[$iterm getInst] getName]
      }
    }
    while {[llength $pending] > 0} {
      set inst [$block findInst [lindex $pending 0]]
      set pending [lrange $pending 1 end]
      if {$inst eq "NULL"} continue
      set used 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            set used 1
          }
        } else {
          lappend inputs $net
        }
      }
      if {$used} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      foreach net $inputs {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend pending [[$iterm getInst] getName]
          }
        }
      }
    }
  }
  puts $report "chain $chain: [llength $members] flops, [[lindex $members 0] getName] .. [[lindex $members end] getName]$where"
}
close $report

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_supplies 0

# Every endpoint must be timed once the chains are in. The timer's own
# warnings come out with the listing and are printed, not counted: the
# feedthrough arcs of the memory partition's model raise one.
with_output_to_variable checked { check_setup -unconstrained_endpoints -no_clock }
set unconstrained {}
foreach line [split $checked \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^\[WARNING [A-Z]+-[0-9]+\]} $line]} {
    puts $line
    continue
  }
  lappend unconstrained $line
}
if {[llength $unconstrained] > 0} {
  puts [join $unconstrained \n]
  error "unconstrained endpoints or unclocked registers"
}

write_verilog $build_dir/7_scan_stitch.v
save_stage 7_scan_stitch
