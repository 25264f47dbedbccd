# ============================================================================
# unit_mean_budgets.tcl: output budgets counted from the unit's mean register
# ============================================================================
# Sourced by the ECO stage at a level with partitions, after the clock
# balance. The constraints count each output port's budget from the clock
# arrival at the register nearest the mean arrival. At the top, whose
# partitions are views, that is one of the top's own registers, whose clock
# path the top's launching registers share for most of its length, and the
# timer credits the shared part back. Flat timing reads the same constraints
# on the whole unit and takes a partition's register, which shares little
# more than the root: the link outputs gated by the top's reset register read
# +35.9 ps in the top and -4.1 ps in flat timing (build of commit 66647a4).
#
# For the repair, the listed output budgets count from the clock pin of the
# partition whose mean flop arrival lies nearest the unit's mean, less that
# partition's own mean latency (from the file of its final stage, taken to
# the early derate), which is how flat timing sees them. Afterwards the
# constraints' budgets are set back. unit_mean_outputs in the level's
# settings gives pairs of a port pattern and its maximum output delay as the
# constraints set it.

proc reference_pin {} {
  if {![info exists ::outside]} {
    error "unit mean budgets: the constraints set no outside reference"
  }
  set at [lsearch -exact $::outside -reference_pin]
  if {$at < 0} {
    error "unit mean budgets: the constraints' reference names no register ($::outside)"
  }
  return [lindex $::outside $at+1]
}

# The partition nearest the unit's mean flop arrival at a corner, as the
# list {instance pin_arrival mean_latency}, late arrivals.
proc unit_mean_partition {corner} {
  global block partition_views
  set clock_name [get_full_name [lindex [get_clocks core_clk] 0]]
  set total 0.0
  set count 0
  dict for {name info} [clock_sinks] {
    lassign $info pin kind
    if {$kind ne "flop"} continue
    set cell [get_property $pin instance]
    if {[get_property $cell ref_name] in [dict keys $partition_views]} continue
    set arrival [late_rise_arrival $pin $corner $clock_name]
    if {$arrival eq ""} {
      error "unit mean budgets: no arrival at $name at $corner"
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  set top_flops $count
  set partitions {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $partition_views $master]} continue
    set file [dict get $partition_views $master]/${master}_clock.tsv
    set stream [open $file]
    gets $stream header
    set row ""
    while {[gets $stream line] >= 0} {
      if {[lindex [split $line "\t"] 0] eq $corner} {
        set row [split $line "\t"]
      }
    }
    close $stream
    if {$row eq ""} {
      error "unit mean budgets: $file has no $corner row"
    }
    lassign $row - - sinks - mean
    set pin_arrival [late_rise_arrival [get_pins [$inst getName]/core_clk] $corner $clock_name]
    if {$pin_arrival eq ""} {
      error "unit mean budgets: no arrival at [$inst getName]/core_clk at $corner"
    }
    set total [expr {$total + $sinks * ($pin_arrival + $mean)}]
    incr count $sinks
    lappend partitions [list [$inst getName] $pin_arrival $mean]
  }
  if {$top_flops == 0 || [llength $partitions] == 0} {
    error "unit mean budgets: no flops of the top or no partitions"
  }
  set unit_mean [expr {$total / $count}]
  set nearest ""
  foreach partition $partitions {
    lassign $partition name pin_arrival mean
    set gap [expr {abs($pin_arrival + $mean - $unit_mean)}]
    if {$nearest eq "" || $gap < $nearest_gap} {
      lassign [list $partition $gap] nearest nearest_gap
    }
  }
  lassign $nearest name pin_arrival mean
  puts [format "unit mean budgets: %s, %d flops, unit mean %.1f ps; %s at %.1f ps, its mean %.1f ps" \
    $corner $count $unit_mean $name $pin_arrival [expr {$pin_arrival + $mean}]]
  return $nearest
}

proc set_output_budgets {reference latency} {
  global unit_mean_outputs
  foreach {pattern budget} $unit_mean_outputs {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      error "unit mean budgets: no port matches $pattern"
    }
    set_output_delay -max [expr {$budget - $latency}] -clock core_clk -reference_pin $reference $ports
  }
}

# Late derate over early derate of the constraints' on-chip variation
set unit_mean_early_scale [expr {0.95 / 1.05}]

proc tighten_output_budgets {corner} {
  global unit_mean_early_scale
  lassign [unit_mean_partition $corner] name pin_arrival mean
  set latency [expr {$mean * $unit_mean_early_scale}]
  puts [format "unit mean budgets: output budgets counted from %s/core_clk less %.1f ps for the repair" \
    $name $latency]
  set_output_budgets [get_pins $name/core_clk] $latency
}

proc restore_output_budgets {} {
  set_output_budgets [get_pins [reference_pin]] 0.0
}
