# ============================================================================
# handoff_timing.tcl: port slacks and budget reference of a level
# ============================================================================
source checks/kit.tcl

set level  $env(LEVEL)
set corner $env(CORNER)
set sdc    [require_file $env(SDC)]
set build  $env(HANDOFF_BUILD)
set out    $env(OUT)

# ----------------------------------------------------------------------------
# Routed level at one corner
# ----------------------------------------------------------------------------
# One corner a session, as sign-off reads the constraints. The top's
# partitions are blocks with their routed views.
set partitions [expr {$level eq "hxu_top" ? {hxu_link hxu_mem} : {}}]

read_kit_lefs
foreach partition $partitions {
  read_lef [require_file $build/$partition/views_routed/$partition.lef]
}
read_kit_libraries $corner
foreach partition $partitions {
  read_liberty [require_file $build/$partition/views_routed/${partition}_$corner.lib]
}
read_def [require_file $build/$level/17_final.def]
set spef [require_file $env(SPEF)]
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The built tree makes the committed constraints take the register nearest
# the mean clock arrival, as in sign-off. The parasitics are read again after
# the constraints, because a load set once an arrival was asked for is
# otherwise lost.
set ::clock_tree_built 1

# Constraints that the timer wrote itself give times in ns.
set stream [open $sdc]
set written [regexp {Created by write_sdc} [read $stream 400]]
close $stream
if {$written} {
  set_cmd_units -time ns
}
sta::redirect_string_begin
set failed [catch {source $sdc} result]
set messages [sta::redirect_string_end]
if {$written} {
  set_cmd_units -time ps
}
puts -nonewline $messages
if {$failed} {
  error "$sdc: $result"
}
set unmatched [regexp -all -line {^.*(not found|does nothing|matches nothing).*$} $messages]
if {$unmatched > 0} {
  error "$sdc: $unmatched constraints match nothing"
}
read_spef $spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference register
# ----------------------------------------------------------------------------
# Late and early arrival of its clock pin, and the mean over the registers
# where the sign-off helper chose it
set stream [open $out.reference w]
if {[info exists outside] && [set at [lsearch -exact $outside -reference_pin]] >= 0} {
  set reference [lindex $outside [expr {$at + 1}]]
  sta::redirect_string_begin
  report_arrival -digits 3 $reference
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "reference: no rising arrival at [get_full_name $reference] in '$text'"
  }
  set mean [expr {[info commands mean_clock_arrival] eq "" ? "-" : [format %.3f [mean_clock_arrival core_clk]]}]
  puts $stream [join [list [get_full_name $reference] $late $early $mean] "\t"]
}
close $stream

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
# Worst setup and hold slack through each port, in ps; a port held by case
# analysis reads "case".
set stream [open $out.ports w]
puts $stream [join {port direction setup hold} "\t"]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} {
    continue
  }
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    set values {case case}
  } else {
    set values [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  puts $stream [join [list $name [get_property $port direction] {*}$values] "\t"]
}
close $stream
