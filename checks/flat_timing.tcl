# ============================================================================
# flat_timing.tcl: flat timing of the top and its partitions
# ============================================================================
source checks/kit.tcl
source flow/clock_sinks.tcl

set out_dir     $env(FLAT_DIR)
set strict      [expr {[info exists env(FLAT_STRICT)] ? $env(FLAT_STRICT) : 0}]
set tolerance   [expr {[info exists env(FLAT_TOLERANCE)] ? $env(FLAT_TOLERANCE) : 0}]
set clock_check [expr {[info exists env(FLAT_CLOCK)] ? $env(FLAT_CLOCK) : 0}]
set slack_check [expr {[info exists env(FLAT_SLACK)] ? $env(FLAT_SLACK) : 0}]
set modes       {func shift}
set levels      {hxu_link hxu_mem hxu_top}
set top         hxu_top

# Physical cells without a timing view, and the partition instances per level
set physical_masters {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
                      FILLERxp5_ASAP7_75t_SL}
set instance_counts  {hxu_link 4 hxu_mem 1}

# ----------------------------------------------------------------------------
# Budgets (ps)
# ----------------------------------------------------------------------------
# Setup shares of a crossing at SS by group and kind, and the least arrival at
# a partition input at FF. The top's register to partition share includes its
# wire. A share without a budget (-) fails wherever a path measures it.
# FLAT_BUDGETS holds rows in the same five columns, which replace or add rows.
# A partition's share is the one its constraints hold it to (an input or
# output delay of 700 ps leaves 300 ps, a link port's 450 ps leaves 550 ps
# less the uncertainty), and the top takes what the crossing's allowance
# (below) leaves.
set share_budgets {
  spn     partition  300  285  300
  ret     partition  300  285  300
  credit  partition  300  285  300
  scan    partition  300  285  300
  scan    port_in    -    50   300
  scan    port_out   300  -    -
  scan    to_top     300  585  -
  top     from_top   -    300  300
  top     to_top     300  585  -
  link    port_in    -    30   520
  link    port_out   520  30   -
}
set min_input_delay      -40
set setup_uncertainty    30

# The shares of one crossing must together leave the setup uncertainty, the
# 40 ps allowed between two partitions' clocks, the derate on the clock paths
# they do not share (about 25 ps) and a 20 ps margin: 885 ps between two
# clock branches. A link port leaves the PHY's 400 ps, the uncertainty and
# the margin: 550 ps for the top and the partition.
set share_allowances {
  partition  885
  to_top     885
  from_top   885
  port_in    550
  port_out   550
}

set budget_rows_given $share_budgets
if {[info exists env(FLAT_BUDGETS)]} {
  if {[llength $env(FLAT_BUDGETS)] % 5 != 0} {
    error "budgets: FLAT_BUDGETS holds rows of five words (group, kind and three shares), not '$env(FLAT_BUDGETS)'"
  }
  lappend budget_rows_given {*}$env(FLAT_BUDGETS)
}
set budgets {}
foreach {group kind source wire destination} $budget_rows_given {
  foreach value [list $source $wire $destination] {
    if {$value ne "-" && ![string is double -strict $value]} {
      error "budgets: '$value' in the row of $group $kind is no budget"
    }
  }
  dict set budgets [list $group $kind] [list $source $wire $destination]
}

# ----------------------------------------------------------------------------
# Clock limits (ps)
# ----------------------------------------------------------------------------
# Late rise arrivals at every flop and macro clock pin, per corner. The spread
# is that of the partitions' mean flop arrivals.
set insertion_limit      595
set skew_limit           100
set mean_spread_limit    20

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Each level gives its netlist and either an extracted SPEF or the
# estimate from its placement.
set inputs {}
foreach level $levels {
  set netlist [require_file $env(FLAT_NETLIST_$level)]
  if {[info exists env(FLAT_SPEF_$level)] && $env(FLAT_SPEF_$level) ne ""} {
    set spef   [require_file $env(FLAT_SPEF_$level)]
    set origin extracted
  } else {
    set spef   [require_file $env(FLAT_ESTIMATE_$level)]
    set origin "estimated from placement"
  }
  dict set inputs $level [list $netlist $spef $origin]
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

file mkdir $out_dir
set summary_lines {}
proc say {line} {
  global summary_lines
  puts $line
  lappend summary_lines $line
}

set corners {ss ff}
read_kit_lefs
define_corners {*}$corners
foreach corner $corners {
  read_kit_libraries $corner $corner
}
foreach level $levels {
  read_verilog [lindex [dict get $inputs $level] 0]
}

# ----------------------------------------------------------------------------
# Linking
# ----------------------------------------------------------------------------
# Stops on a cell that is neither a module nor a library cell, on a partition
# instance without contents, and on a leaf cell without a timing view. A new
# link in the next mode drops the last mode's constraints, which are read
# again.
proc link_flat {} {
  global top levels physical_masters instance_counts
  set messages ""
  if {[catch {with_output_to_variable messages { link_design -hier $top }} result]} {
    error "link: $result [string trim $messages]"
  }

  set partitions {}
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
      set name [get_full_name $cell]
      set ref  [get_property $cell ref_name]
      set module ""
      foreach level $levels {
        if {[string match ${level}* $ref]} {
          set module $level
        }
      }
      if {$module eq ""} {
        error "link: $name is an instance of $ref, which no level's netlist defines"
      }
      set contents [llength [get_cells $name/*]]
      if {$contents == 0} {
        error "link: $name ($module) has no cells"
      }
      dict set partitions $name [list $module $contents]
    }
  }
  dict for {module expected} $instance_counts {
    set found [llength [lsearch -all -index 0 [dict values $partitions] $module]]
    if {$found != $expected} {
      error "link: $found instances of $module, not $expected"
    }
  }

  set unlinked {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}
        && [get_property $cell ref_name] ni $physical_masters} {
      lappend unlinked [get_full_name $cell]
    }
  }
  if {[llength $unlinked] > 0} {
    error "link: [llength $unlinked] cells without a timing view, e.g. [lrange $unlinked 0 4]"
  }
  return $partitions
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A warning while reading means that the file and the netlist differ.
proc read_parasitics {partitions} {
  global inputs top
  dict for {instance info} $partitions {
    set spef [lindex [dict get $inputs [lindex $info 0]] 1]
    read_checked_spef $instance $spef
  }
  read_checked_spef $top [lindex [dict get $inputs $top] 1]
}

# A top net that joins two ports of one partition, the piece from a memory
# bus pin to its feedthrough pin, is one net with an entry in the partition's
# parasitics for each port: the timer sums them with a warning, which is the
# one warning allowed, and only for such nets.
proc feedthrough_nets {partitions} {
  set nets {}
  foreach net [get_nets *] {
    set seen {}
    foreach pin [get_pins -quiet -of_objects $net] {
      set instance [lindex [split [get_full_name $pin] /] 0]
      if {[dict exists $partitions $instance]} {
        dict incr seen $instance
      }
    }
    dict for {instance count} $seen {
      if {$count > 1} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return $nets
}

proc read_checked_spef {instance spef} {
  global top joined_nets summed_limit
  set path [expr {$instance eq $top ? {} : [list -path $instance]}]
  set messages ""
  if {[catch {with_output_to_variable messages { read_spef {*}$path $spef }} result]} {
    error "parasitics of $instance: [string trim "$result $messages"]"
  }
  set faults {}
  foreach line [split $messages \n] {
    if {![regexp {WARNING|ERROR} $line]} continue
    if {[regexp {STA-3280\].* several entries for (\S+) are summed} $line -> net] && [dict exists $joined_nets $net]} {
      continue
    }
    if {[regexp {STA-3280\] message limit} $line]} {
      set summed_limit 1
      continue
    }
    lappend faults $line
  }
  if {[llength $faults] > 0} {
    error "parasitics of $instance: [join [lrange $faults 0 9] \n]"
  }
}

# Drivers that have loads but no parasitics are timed without wire. Clock
# sources (ideal) and nets held by case analysis are the only ones allowed.
proc unannotated_drivers {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set missing {}
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      if {$partial ne "" && $count > 0} {
        error "parasitics: $count drivers are annotated only in part"
      }
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section ne "none"} {
      if {$name ne ""} {
        error "parasitics: unexpected line '$line'"
      }
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "parasitics: no pin or port '$name'"
    }
    if {$name in $clock_sources || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  if {$section eq ""} {
    error "parasitics: the annotation report could not be read"
  }
  return $missing
}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
# Every crossing passes a pin of a partition. The buses are named at the link
# partitions, which every link to memory path passes.
proc define_groups {partitions} {
  set links {}
  set all {}
  dict for {instance info} $partitions {
    lappend all $instance
    if {[lindex $info 0] eq "hxu_link"} {
      lappend links $instance
    }
  }
  set groups [dict create \
    spn    [pins_of $links {spn_valid spn_face spn_cfg spn_epoch spn_index[*] spn_data[*]}] \
    ret    [pins_of $links {ret_valid ret_link ret_index[*] ret_data[*]}] \
    credit [pins_of $links {spn_credit_p spn_credit_m ret_credit}] \
    scan   [pins_of $all {scan_in[*] scan_out[*]}] \
    top    [pins_of $all {core_rst_n sts_* wr_* hrd_* evt_*}] \
    link   [pins_of $links {lnk_*}]]
  dict for {name pins} $groups {
    if {[llength $pins] == 0} {
      error "group $name: no partition pins"
    }
    group_path -name $name -through $pins
  }
  return [dict keys $groups]
}

proc pins_of {instances patterns} {
  set pins {}
  foreach instance $instances {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Path analysis
# ----------------------------------------------------------------------------
# A feedthrough repeater of the memory partition carries a top wire on, so
# its pins count in the top's share of a crossing.
proc level_of {name partitions} {
  set head [lindex [split $name /] 0]
  if {[string match {*/g_ft\[*\].u_ft_?.u_buffer/*} $name]} {
    return top
  }
  if {[dict exists $partitions $head] && [string first / $name] > 0} {
    return $head
  }
  return top
}

# Worst slack per endpoint of a group: count, WNS and TNS in ps
proc group_slacks {slacks} {
  set worst ""
  set total 0.0
  foreach slack $slacks {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list [llength $slacks] $worst $total]
}

# The timer's path objects stop working after about a thousand point lists
# in one session, so crossing paths are written as JSON and read back here.
# Times come in seconds and are returned in ps. Any other line is an error.
proc read_json_paths {file} {
  set stream [open $file]
  set paths   {}
  set section ""
  set state   start
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$state eq "start"} {
      if {$line ne "\{\"checks\": \["} {
        error "$file: unparsed line '$line'"
      }
      set state checks
    } elseif {$state eq "end"} {
      if {$line ne "\}"} {
        error "$file: unparsed line '$line'"
      }
      set state closed
    } elseif {[regexp {^"(\w+)": \[$} $line -> name]} {
      set section $name
    } elseif {[regexp {^\],?$} $line]} {
      if {$section eq ""} {
        set state end
      }
      set section ""
    } elseif {$line eq "\{"} {
      if {$section eq ""} {
        set check {launch_clock 0.0 capture_clock 0.0}
        set points {}
      } else {
        set element {}
      }
    } elseif {[regexp {^\},?$} $line]} {
      if {$section eq ""} {
        dict set check points $points
        lappend paths $check
      } elseif {$section eq "source_path"} {
        lappend points [list [dict get $element pin] [dict get $element arrival]]
      } elseif {$section eq "source_clock_path"} {
        dict set check launch_clock [dict get $element arrival]
      } elseif {$section eq "target_clock_path"} {
        dict set check capture_clock [dict get $element arrival]
      }
    } elseif {[regexp {^"(\w+)": (.*?),?$} $line -> key value]} {
      if {[regexp {^"(.*)"$} $value -> text]} {
        set value $text
      } elseif {[string is double -strict $value]} {
        set value [expr {$value * 1e12}]
      } else {
        error "$file: unparsed line '$line'"
      }
      if {$section eq ""} {
        dict set check $key $value
      } else {
        dict set element $key $value
      }
    } else {
      error "$file: unparsed line '$line'"
    }
  }
  close $stream
  if {$state ni {end closed}} {
    error "$file: the report ends early"
  }
  return $paths
}

# Splits a crossing into the source, top and destination shares. Arrivals
# count from the clock arrival at the launch register, so the skew between
# launch and capture clocks falls in the destination's share. The port wire
# inside a partition is in the top's share, because hierarchical pins have no
# arrival. Only ports have names without a hierarchy separator.
proc crossing_shares {path partitions period uncertainty} {
  set launch [dict get $path launch_clock]
  set points {}
  foreach point [dict get $path points] {
    lassign $point name arrival
    lappend points [list [level_of $name $partitions] [expr {$arrival - $launch}] $name]
  }
  set start_level [lindex $points 0 0]
  set end_level   [lindex $points end 0]
  set start_port  [expr {[string first / [lindex $points 0 2]] < 0}]
  set end_port    [expr {[string first / [lindex $points end 2]] < 0}]

  set source_arrival [lindex $points 0 1]
  foreach point $points {
    if {[lindex $point 0] ne $start_level} {
      break
    }
    set source_arrival [lindex $point 1]
  }
  set entry_arrival [lindex $points end 1]
  for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $points $index 0] ne $end_level} {
      break
    }
    set entry_arrival [lindex $points $index 1]
  }
  set used [expr {$period - $uncertainty - [dict get $path slack]}]

  if {$start_level ne "top" && $end_level ne "top"} {
    set kind partition
    set shares [list $source_arrival [expr {$entry_arrival - $source_arrival}] [expr {$used - $entry_arrival}]]
  } elseif {$start_port && $end_level ne "top"} {
    set kind port_in
    set shares [list "" [expr {$entry_arrival - [lindex $points 0 1]}] [expr {$used - $entry_arrival}]]
  } elseif {$end_port && $start_level ne "top"} {
    set kind port_out
    set shares [list $source_arrival [expr {[lindex $points end 1] - $source_arrival}] ""]
  } elseif {$start_level eq "top" && $end_level ne "top"} {
    set kind from_top
    set shares [list "" $entry_arrival [expr {$used - $entry_arrival}]]
  } elseif {$start_level ne "top"} {
    set kind to_top
    set shares [list $source_arrival [expr {$used - $source_arrival}] ""]
  } else {
    set kind top
    set shares [list "" $used ""]
  }
  return [list $kind $start_level $end_level {*}$shares $entry_arrival]
}

proc budget_limits {group kind} {
  global budgets
  set key [list $group $kind]
  expr {[dict exists $budgets $key] ? [dict get $budgets $key] : {- - -}}
}

proc fmt {value} {
  if {$value in {"" -}} {
    return "-"
  }
  format %.1f $value
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Cells that drive the clock from a pin back to the clock port, nearest
# first, each with its clock input. A buffer has one input; other cells are
# followed on their clock pin.
proc clock_drivers {pin} {
  set drivers {}
  for {set step 0} {$step < 200} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "clock: [get_full_name $pin] is not connected"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]

    # The net inside a partition ends at its port, whose hierarchical pin
    # has the same name and leads to the net outside.
    if {[llength $driver] == 0} {
      set port [get_pins -quiet [string map {[ \\[ ] \\]} [get_full_name $net]]]
      if {$port ne "" && $port ne $pin && [get_property $port is_hierarchical]} {
        set pin $port
        continue
      }
      return $drivers
    }
    set cell [get_property [lindex $driver 0] instance]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [lmap input $inputs {
        if {![get_property $input is_clock]} continue
        set input
      }]
    }
    if {[llength $inputs] != 1} {
      error "clock: no single clock input on [get_full_name $cell]"
    }
    set pin [lindex $inputs 0]
    lappend drivers [list [get_full_name $cell] $pin]
  }
  error "clock: no clock port within 200 steps of [get_full_name $pin]"
}

# Latency of the clock at the register clock pins as the timer reports it
# per corner, to check the arrivals collected pin by pin.
proc reported_latest {corner clock_name} {
  set text ""
  with_output_to_variable text [list report_clock_latency -clock [get_clocks $clock_name] -corner $corner -digits 3]
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set section $from$to
    } elseif {$section eq "riserise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> earliest latest]} {
      return $latest
    }
  }
  error "clock: the latency report at $corner could not be read"
}

proc keep_extreme {extremes_name key compare value name pin} {
  upvar $extremes_name extremes
  if {![dict exists $extremes $key] || [tcl::mathop::$compare $value [lindex [dict get $extremes $key] 0]]} {
    dict set extremes $key [list $value $name $pin]
  }
}

proc values_of {table key} {
  expr {[dict exists $table $key] ? [dict get $table $key] : {}}
}

proc clock_statistics {values} {
  if {[llength $values] == 0} {
    return {0 "" "" ""}
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [llength $values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
say "Flat timing of $top and its partitions, setup at SS and hold at FF"
say "Every group is timed with the clock trees of all levels propagated, and the port budgets count from the"
say "mean register arrival. Crossing shares count from the clock arrival at the launch register."
if {$clock_check} {
  say "Clock arrivals are checked in func at SS and FF."
}
foreach level $levels {
  lassign [dict get $inputs $level] netlist spef origin
  say [format "  %-9s netlist %s" $level $netlist]
  set digest [file rootname $netlist].sha256
  if {[file isfile $digest]} {
    foreach line [split [string trim [read_text $digest]] "\n"] {
      say [format "  %-9s snapshot of %s" "" [join [lreverse $line] ", sha256 "]]
    }
  }
  say [format "  %-9s parasitics %s (%s)" "" $spef $origin]
}

set rows         {}
set budget_rows  {}
set hold_rows    {}
set crossing_miss 0.0
set inside_miss   0.0
set budget_miss   0.0
set strays        {}

foreach mode $modes {
  set partitions [link_flat]
  set joined_nets  [feedthrough_nets $partitions]
  set summed_limit 0
  read_parasitics $partitions
  if {$summed_limit} {
    say "Parasitics: [dict size $joined_nets] top nets join two ports of one partition; the timer stopped listing their summed entries after its message limit, so those past it were not checked by name."
  }
  set missing [unannotated_drivers]
  if {[llength $missing] > 0} {
    error "parasitics: [llength $missing] loaded drivers have none, e.g. [lrange $missing 0 4]"
  }

  # The clock is propagated before the constraints are read, so that the port
  # delays count from the built trees' mean arrival, as in the flow.
  set ::clock_tree_built 1
  read_sdc constraints/${top}_$mode.sdc
  set_propagated_clock [all_clocks]

  # The macros have a typical view only, as in each partition's constraints.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells $macro_masters]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells $macro_masters]

  set clock       [get_clocks core_clk]
  set period      [get_property $clock period]
  set uncertainty $setup_uncertainty
  set crossing_groups [define_groups $partitions]

  file mkdir $out_dir/$mode
  set budget_file [open $out_dir/$mode/budgets.tsv w]
  puts $budget_file [join {group delay kind startpoint endpoint slack source top destination entry} "\t"]

  # Crossings, each group in both corners
  foreach group $crossing_groups {
    foreach {corner delay check} {ss max setup ff min hold} {
      set json $out_dir/$mode/${group}_${check}_$corner.json
      report_checks -path_group $group -corner $corner -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -format json > $json
      set paths [read_json_paths $json]
      set slacks {}
      foreach path $paths {
        lappend slacks [dict get $path slack]
      }
      lassign [group_slacks $slacks] count worst total
      if {$count == 0} {
        error "$mode $group: no $check paths at $corner"
      }
      dict set rows $mode $group $check [list $count $worst $total]
      if {$worst < -$tolerance} {
        set crossing_miss [expr {min($crossing_miss, $worst)}]
      }
      report_checks -path_group $group -corner $corner -path_delay $delay -group_path_count 10 \
        -format full_clock_expanded > $out_dir/$mode/${group}_${check}_$corner.rpt

      foreach path $paths {
        set shares [crossing_shares $path $partitions $period $uncertainty]
        lassign $shares kind start_level end_level source wire destination entry
        puts $budget_file [join [list $group $delay $kind [dict get $path startpoint] [dict get $path endpoint] \
          [fmt [dict get $path slack]] [fmt $source] [fmt $wire] [fmt $destination] [fmt $entry]] "\t"]

        if {$delay eq "max" && $mode eq "func"} {
          foreach value [list $source $wire $destination] limit [budget_limits $group $kind] part {source top destination} {
            if {$value eq ""} {
              continue
            }
            set key [list $group $kind $part]
            if {![dict exists $budget_rows $key] || $value > [lindex [dict get $budget_rows $key] 0]} {
              dict set budget_rows $key [list $value $limit]
            }
          }
        }
        if {$delay eq "min" && $end_level ne "top" && $start_level ne $end_level} {
          set key [list $mode $group]
          if {![dict exists $hold_rows $key] || $entry < [dict get $hold_rows $key]} {
            dict set hold_rows $key $entry
          }
        }
      }
    }
  }
  close $budget_file

  # Paths inside one level, sorted by where they start and end. A path that
  # crosses a partition here has escaped the groups above.
  foreach {corner delay check} {ss max setup ff min hold} {
    set path_ends [find_timing_paths -path_group core_clk -corner $corner -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      error "$mode: no $check paths inside the levels at $corner"
    }
    set classes {}
    foreach path_end $path_ends {
      set start [get_full_name [get_property $path_end startpoint]]
      set end   [get_full_name [get_property $path_end endpoint]]
      set from  [level_of $start $partitions]
      set to    [level_of $end $partitions]
      if {$from ne $to} {
        lappend strays "$mode $check $start -> $end"
        set class "crossing, ungrouped"
      } else {
        set class "inside $from"
      }
      set slack [get_property $path_end slack]
      dict lappend classes $class $slack
      if {$slack < -$tolerance} {
        set inside_miss [expr {min($inside_miss, $slack)}]
      }
    }
    foreach class [lsort [dict keys $classes]] {
      dict set rows $mode $class $check [group_slacks [dict get $classes $class]]
    }
    report_checks -path_group core_clk -corner $corner -path_delay $delay -group_path_count 10 \
      -format full_clock_expanded > $out_dir/$mode/inside_${check}_$corner.rpt
  }

  # Clock arrivals
  if {!$clock_check || $mode ne "func"} {
    continue
  }
  set clock_name [get_name $clock]
  set sinks [clock_sinks]
  if {[dict size $sinks] == 0} {
    error "clock: no register or macro clock pins"
  }

  # Arrival at every sink
  set clock_values   {}
  set clock_extremes {}
  set unclocked      {}
  set arrival_file [open $out_dir/clock_arrivals.tsv w]
  puts $arrival_file [join [list pin instance kind {*}$corners] "\t"]
  dict for {name info} $sinks {
    lassign $info pin kind registered
    set instance [level_of $name $partitions]
    set row [list $name $instance $kind]
    foreach corner $corners {
      set arrival [late_rise_arrival $pin $corner $clock_name]
      lappend row [expr {$arrival eq "" ? "-" : $arrival}]
      if {$arrival eq ""} {
        lappend unclocked "$name at $corner"
        continue
      }
      dict lappend clock_values [list $corner $instance $kind] $arrival
      keep_extreme clock_extremes [list $corner latest] > $arrival $name $pin
      keep_extreme clock_extremes [list $corner earliest] < $arrival $name $pin
      keep_extreme clock_extremes [list $corner $instance latest] > $arrival $name $pin
      keep_extreme clock_extremes [list $corner $instance earliest] < $arrival $name $pin
      if {$registered} {
        keep_extreme clock_extremes [list $corner registered] > $arrival $name $pin
      }
    }
    puts $arrival_file [join $row "\t"]
  }
  close $arrival_file

  foreach corner $corners {
    dict set clock_reported $corner [reported_latest $corner $clock_name]
  }

  # Trees of the levels. A level's tree is built when a cell of that level
  # drives every one of its sinks, and the top's when it drives every
  # partition's clock as well.
  set sink_nets {}
  dict for {name info} $sinks {
    dict lappend sink_nets [get_nets -of_objects [lindex $info 0]] $name
  }
  set unfed  {}
  set fanout {}
  dict for {net names} $sink_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set source [expr {$driver eq "" ? "port" : [level_of [get_full_name [lindex $driver 0]] $partitions]}]
    foreach name $names {
      set instance [level_of $name $partitions]
      if {$source ne $instance} {
        dict incr unfed $instance
      }
      if {![dict exists $fanout $instance] || [llength $names] > [dict get $fanout $instance]} {
        dict set fanout $instance [llength $names]
      }
    }
  }
  set clock_trees {}
  foreach instance [list top {*}[dict keys $partitions]] {
    set latest_key [list [lindex $corners 0] $instance latest]
    if {![dict exists $clock_extremes $latest_key]} {
      error "clock: no sinks in $instance"
    }
    set drivers [clock_drivers [lindex [dict get $clock_extremes $latest_key] 2]]
    set own 0
    set above 0
    set entry ""
    foreach driver $drivers {
      lassign $driver cell input
      set level [level_of $cell $partitions]
      if {$level eq $instance} {
        incr own
        set entry $input
      } elseif {$level eq "top"} {
        incr above
      }
    }
    foreach corner $corners {
      dict set clock_entries $corner $instance \
        [expr {$entry eq "" ? "" : [late_rise_arrival $entry $corner $clock_name]}]
    }
    set missed [expr {[dict exists $unfed $instance] ? [dict get $unfed $instance] : 0}]
    dict set clock_trees $instance [list $own $above $missed [dict get $fanout $instance]]
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
say ""
say "Slack per group (ps), one path per endpoint, crossings first"
say [format "%-6s %-20s %7s %9s %10s %7s %9s %10s" mode group paths setup_wns setup_tns paths hold_wns hold_tns]
foreach mode $modes {
  dict for {group checks} [dict get $rows $mode] {
    lassign [dict get $checks setup] setup_count setup_worst setup_total
    lassign [expr {[dict exists $checks hold] ? [dict get $checks hold] : {0 "" 0}}] hold_count hold_worst hold_total
    say [format "%-6s %-20s %7d %9s %10s %7d %9s %10s" $mode $group \
      $setup_count [fmt $setup_worst] [fmt $setup_total] $hold_count [fmt $hold_worst] [fmt $hold_total]]
  }
}

say ""
say "Port budgets in func at SS (ps): largest share found against its budget"
say [format "%-8s %-10s %-12s %8s %8s %s" group crossing share worst budget result]
set shares_over       0
set shares_unbudgeted 0
foreach key [lsort [dict keys $budget_rows]] {
  lassign $key group kind part
  lassign [dict get $budget_rows $key] value limit
  if {$limit eq "-"} {
    set result "no budget"
    incr shares_unbudgeted
  } elseif {$value > $limit + $tolerance} {
    set result over
    incr shares_over
    set budget_miss [expr {max($budget_miss, $value - $limit)}]
  } else {
    set result within
  }
  say [format "%-8s %-10s %-12s %8s %8s %s" $group $kind $part [fmt $value] [fmt $limit] $result]
}
if {[dict size $budget_rows] == 0} {
  error "budgets: no crossing share was measured in func at SS"
}

# Each row of budgets against its crossing's allowance
say ""
say "Budget rows against the allowance of their crossing (ps)"
say [format "%-8s %-10s %8s %8s %s" group crossing sum allowance result]
set rows_over 0
foreach key [lsort [dict keys $budgets]] {
  lassign $key group kind
  if {$group eq "scan" && $kind in {port_in port_out}} continue
  if {![dict exists $share_allowances $kind]} continue
  set sum 0
  foreach value [dict get $budgets $key] {
    if {$value ne "-"} {
      set sum [expr {$sum + $value}]
    }
  }
  set allowance [dict get $share_allowances $kind]
  set result [expr {$sum > $allowance ? "over" : "within"}]
  if {$sum > $allowance} {
    incr rows_over
  }
  say [format "%-8s %-10s %8s %8s %s" $group $kind [fmt $sum] [fmt $allowance] $result]
}

say ""
say "Least arrival at a partition input at FF (ps), from the launch register's clock, against the minimum input"
say "delay of $min_input_delay ps"
say [format "%-6s %-8s %9s %10s" mode group arrival allowance]
set arrivals_early 0
foreach key [lsort [dict keys $hold_rows]] {
  set arrival [dict get $hold_rows $key]
  if {$arrival < $min_input_delay} {
    set budget_miss [expr {max($budget_miss, $min_input_delay - $arrival)}]
    incr arrivals_early
  }
  say [format "%-6s %-8s %9s %10s" {*}$key [fmt $arrival] [fmt [expr {$arrival - $min_input_delay}]]]
}
say "The allowance is how much later the destination clock may arrive than the source clock."

if {[llength $strays] > 0} {
  say ""
  say "[llength $strays] crossing endpoints are in no crossing group, e.g.:"
  foreach stray [lrange $strays 0 9] {
    say "  $stray"
  }
}

# Clock arrivals and trees
set clock_misses {}
if {$clock_check} {
  set instances [list top {*}[lsort [dict keys $partitions]]]
  say ""
  say "Clock arrivals in func (ps), late rise at the flop and macro clock pins"
  say [format "%-6s %-9s %-10s %5s %5s %6s %8s %6s %8s %8s %8s %6s %8s %8s" \
    corner instance tree cells above fanout entry flops mean min max macros min max]
  foreach instance $instances {
    lassign [dict get $clock_trees $instance] own above missed largest
    set built [expr {$own > 0 && $missed == 0}]
    if {$instance eq "top"} {
      dict for {partition tree} $clock_trees {
        if {$partition ne "top" && [lindex $tree 1] == 0} {
          set built 0
          lappend clock_misses "Clock tree of the top: $partition is clocked with no cell of the top on the way."
        }
      }
    }
    if {$own == 0} {
      lappend clock_misses "Clock tree of $instance: no cell of its own on the way to its latest sink."
    }
    if {$missed > 0} {
      lappend clock_misses "Clock tree of $instance: $missed sinks are driven from a port or another level."
    }
    dict set clock_trees $instance [list $own $above $missed $largest [expr {$built ? "built" : "not built"}]]
  }

  foreach corner $corners {
    set means {}
    foreach instance $instances {
      set key [list $corner $instance]
      lassign [clock_statistics [values_of $clock_values [list {*}$key flop]]] flops mean least most
      lassign [clock_statistics [values_of $clock_values [list {*}$key macro]]] macros macro_mean macro_least macro_most
      lassign [dict get $clock_trees $instance] own above missed largest tree
      say [format "%-6s %-9s %-10s %5d %5s %6d %8s %6d %8s %8s %8s %6d %8s %8s" $corner $instance $tree $own \
        [expr {$instance eq "top" ? "-" : $above}] $largest [fmt [dict get $clock_entries $corner $instance]] \
        $flops [fmt $mean] [fmt $least] [fmt $most] $macros [fmt $macro_least] [fmt $macro_most]]
      if {$flops == 0} {
        lappend clock_misses "Clock at [string toupper $corner]: $instance has no flop arrivals."
      } elseif {$instance ne "top"} {
        dict set means $instance $mean
      }
      dict set clock_means $corner $instance $mean
    }
    dict set clock_spreads $corner $means
  }
  say "On the way to the instance's latest sink at SS, cells are its own clock cells and above are the top's before"
  say "them. Fanout is the most sinks on one net, and entry the arrival at the input of the first clock cell."

  say ""
  say "Earliest and latest flop or macro clock pin of each instance (ps)"
  say [format "%-6s %-9s %8s %-60s %8s %s" corner instance earliest pin latest pin]
  foreach corner $corners {
    foreach instance $instances {
      lassign [dict get $clock_extremes [list $corner $instance earliest]] early early_name
      lassign [dict get $clock_extremes [list $corner $instance latest]] late late_name
      say [format "%-6s %-9s %8s %-60s %8s %s" $corner $instance [fmt $early] $early_name [fmt $late] $late_name]
    }
  }

  say ""
  say "Insertion delay, skew and spread of the partitions' mean flop arrivals (ps)"
  say [format "%-6s %9s %6s %8s %6s %8s %6s" corner insertion limit skew limit spread limit]
  foreach corner $corners {
    set label [string toupper $corner]
    lassign [dict get $clock_extremes [list $corner latest]] latest latest_pin
    lassign [dict get $clock_extremes [list $corner earliest]] earliest earliest_pin
    set skew [expr {$latest - $earliest}]
    set order [lsort -real -stride 2 -index 1 [dict get $clock_spreads $corner]]
    set spread ""
    if {[llength $order] < 4} {
      lappend clock_misses "Spread at $label: fewer than two partitions have flop arrivals."
    } else {
      set spread [expr {[lindex $order end] - [lindex $order 1]}]
    }
    say [format "%-6s %9s %6d %8s %6d %8s %6d" $corner [fmt $latest] $insertion_limit [fmt $skew] $skew_limit \
      [fmt $spread] $mean_spread_limit]
    say "         latest $latest_pin, earliest $earliest_pin"
    say "         mean flop arrivals from [lindex $order 0] to [lindex $order end-1]"
    if {$latest > $insertion_limit} {
      lappend clock_misses "Insertion delay at $label: [fmt $latest] ps at $latest_pin, over the limit of $insertion_limit ps."
    }
    if {$skew > $skew_limit} {
      lappend clock_misses "Skew at $label: [fmt $skew] ps, over the limit of $skew_limit ps."
    }
    if {$spread ne "" && $spread > $mean_spread_limit} {
      lappend clock_misses "Spread of the partitions' mean flop arrivals at $label: [fmt $spread] ps, over the\
        limit of $mean_spread_limit ps. [lindex $order 0] is the earliest and [lindex $order end-1] the latest."
    }

    # The timer's own latency report must give the same latest register.
    set registered [lindex [dict get $clock_extremes [list $corner registered]] 0]
    set reported   [dict get $clock_reported $corner]
    say "         latest register [fmt $registered], in the timer's latency report [fmt $reported]"
    if {abs($registered - $reported) > 0.01} {
      lappend clock_misses "Clock at $label: the latest register arrival, [fmt $registered] ps, is not the\
        [fmt $reported] ps of the timer's latency report."
    }
  }
  foreach instance $instances {
    set slow [dict get $clock_means [lindex $corners 0] $instance]
    set fast [dict get $clock_means [lindex $corners 1] $instance]
    if {$slow ne "" && $fast ne "" && abs($slow - $fast) < 0.01} {
      lappend clock_misses "Clock: $instance has the same mean arrival at SS and FF, so the corners are mixed."
    }
  }
  if {[llength $unclocked] > 0} {
    lappend clock_misses "Clock: [llength $unclocked] sink pins have no rising arrival, e.g. [lrange $unclocked 0 2]"
  }
  say "All arrivals: $out_dir/clock_arrivals.tsv"
}

set status 0
say ""
foreach line $clock_misses {
  say $line
}
if {$clock_check} {
  say [expr {[llength $clock_misses] ? "FLAT CLOCK FAIL" : "FLAT CLOCK PASS"}]
}

# Budget verdict
set budget_faults {}
foreach {count one many} [list \
    $shares_over       "share over"             "shares over" \
    $shares_unbudgeted "share without a budget" "shares without a budget" \
    $rows_over         "budget row over its allowance" "budget rows over their allowance" \
    $arrivals_early    "input arrival under the minimum input delay" "input arrivals under the minimum input delay"] {
  if {$count > 0} {
    lappend budget_faults "$count [expr {$count == 1 ? $one : $many}]"
  }
}
set judged [expr {$strict || $slack_check}]
if {$budget_miss > 0} {
  say "Budgets: a share is over its budget by up to [fmt $budget_miss] ps, beyond the tolerance of $tolerance ps."
}
if {[llength $budget_faults] == 0} {
  say [expr {$judged ? "FLAT BUDGETS PASS" : "FLAT BUDGETS DONE (report only): every share within its budget"}]
} else {
  say "[expr {$judged ? "FLAT BUDGETS FAIL" : "FLAT BUDGETS DONE (report only)"}]: [join $budget_faults {, }]"
}
set budget_status [expr {$judged && [llength $budget_faults] > 0}]

# FLAT_SLACK=1 fails on negative slack in any group, whatever FLAT_STRICT says
# of the budgets.
set slack_status [expr {$strict || $slack_check}]
if {$crossing_miss < 0} {
  say "Crossings: worst slack [fmt $crossing_miss] ps, beyond the tolerance of $tolerance ps."
  set status [expr {$status || $slack_status}]
}
if {$slack_check && $inside_miss < 0} {
  say "Inside the levels: worst slack [fmt $inside_miss] ps, beyond the tolerance of $tolerance ps."
  set status 1
}
if {$budget_miss > 0} {
  set status [expr {$status || $strict}]
}
if {[llength $strays] > 0} {
  set status [expr {$status || $strict}]
}
say [expr {$status ? "FLAT TIMING FAIL" : ($judged ? "FLAT TIMING PASS" : "FLAT TIMING DONE (report only)")}]

set file [open $out_dir/flat_timing.rpt w]
puts $file [join $summary_lines "\n"]
close $file
exit [expr {$status || [llength $clock_misses] > 0 || $budget_status}]
