# ============================================================================
# extraction_estimates.tcl: placement estimates from the extraction rules
# ============================================================================
# Sourced by the top's clock spine stage. Once laypnr has read the kit's
# extraction rules, its placement estimates foretell the extracted wires.
# Its estimates from the kit's wire values alone put the far link partition
# pins 28 to 41 ps later at SS than the routed top's extraction did, and
# the spine was balanced on them.
proc estimate_from_rules {rules_file} {
  set_extraction_rules_file $rules_file
}
