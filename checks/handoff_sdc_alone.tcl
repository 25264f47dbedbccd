# ============================================================================
# handoff_sdc_alone.tcl: a hand-off SDC read alone
# ============================================================================
# Runs outside the project, with the level's final netlist and Liberty only,
# so that no file of the project or of the installed tools can be sourced.

set level   $env(LEVEL)
set sdc     $env(SDC)
set netlist $env(NETLIST)

foreach library $env(LIBERTY) {
  read_liberty $library
}
read_verilog $netlist
link_design $level

# ----------------------------------------------------------------------------
# Lines that need another file
# ----------------------------------------------------------------------------
set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream

set faults {}
set references 0
foreach line $lines number [lsearch -all $lines *] {
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {(^|[;\[\{])\s*source\s} $line] || [regexp {/opt/|\mat_mean_arrival\M|\mmean_clock_arrival\M} $line]} {
    lappend faults "line [expr {$number + 1}] needs another file: [string trim $line]"
  }
  if {[regexp {^\s*set\s+outside\s.*-reference_pin} $line]} {
    incr references
  }
}
if {$references != 1} {
  lappend faults "$references lines set the budget reference, not one"
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
# Any error, unknown command or warning of the timer fails, an object that
# matches nothing among them.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  lappend faults "read_sdc stopped: $result"
}
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend faults $line
  }
}
if {!$failed && [llength [all_clocks]] == 0} {
  lappend faults "no clock is defined"
}

foreach fault $faults {
  puts "$sdc: $fault"
}
puts [format "%s: %s, %d faults" [file tail $sdc] [expr {[llength $faults] ? "FAIL" : "pass"}] [llength $faults]]
exit [expr {[llength $faults] > 0}]
