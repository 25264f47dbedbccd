# ============================================================================
# eco_edit.tcl: legalizing and routing the cells that an ECO adds or resizes
# ============================================================================
# Sourced by the ECO stage's edits on the routed database. Between the two
# calls every placed cell is locked, so that legalization moves only the
# cells that the edit adds or unlocks; the nets that the edit touched lose
# their wires and are routed again, global route first.

proc eco_edit_begin {} {
  global_route -start_incremental
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_edit_end {locked nets drc_file} {
  global bottom_layer top_layer route_iterations
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations
}
