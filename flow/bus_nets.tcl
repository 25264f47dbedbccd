# ============================================================================
# bus_nets.tcl: finding the partition bus nets
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Database names escape nothing, the timer's patterns need brackets escaped.
proc sta_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A memory partition pin that carries a bus bit
proc bus_pin {iterm} {
  global bus_pins
  set name [[$iterm getMTerm] getName]
  foreach pattern $bus_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The other pin of a feedthrough pair of the memory partition, or empty
proc feedthrough_partner {iterm} {
  set name [[$iterm getMTerm] getName]
  if {![regexp {^ft_(.)_(in|out)\[([0-9]+)\]$} $name -> dim way index]} {
    return ""
  }
  set other [expr {$way eq "in" ? "out" : "in"}]
  set partner [[$iterm getInst] findITerm "ft_${dim}_${other}\[$index\]"]
  if {$partner eq "NULL"} {
    error "bus nets: no pin ft_${dim}_${other}\[$index\] beside $name"
  }
  return $partner
}

# Bus nets of one bit from its memory pin, through any repeater and the
# memory partition's feedthrough repeater, to the far pin, which is empty if
# the chain ends anywhere else.
proc bus_chain {start} {
  set nets {}
  set from $start
  while {1} {
    set net [$from getNet]
    lappend nets $net
    set others [lsearch -all -inline -not -exact [$net getITerms] $from]
    if {[llength $others] != 1 || [llength [$net getBTerms]] > 0} {
      return [list $nets ""]
    }
    set to   [lindex $others 0]
    set inst [$to getInst]
    set through [feedthrough_partner $to]
    if {$through ne ""} {
      set from $through
      continue
    }
    if {![string match bus_repeater* [$inst getName]]} {
      return [list $nets $to]
    }
    set from ""
    foreach pin [$inst getITerms] {
      set next [$pin getNet]
      if {$next ne "NULL" && $next ne $net && [$next getSigType] eq "SIGNAL"} {
        set from $pin
      }
    }
    if {$from eq ""} {
      return [list $nets ""]
    }
  }
}
