# ============================================================================
# final.tcl: final database, netlist and extracted timing
# ============================================================================
source flow/common.tcl
source flow/backend.tcl
load_backend_stage 16_fill

# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
save_stage 17_final
write_verilog $build_dir/17_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/17_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/17_final.spef
}
read_constraints_on_wires
write_stage_reports 17_final
if {[info exists bus_memory]} {
  set bus_report_stage 17_final
  set bus_route_kind   detailed_route
  source flow/bus_report.tcl
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/17_final.electrical.rpt

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
if {![info exists partition_views]} {
  source flow/clock_sinks.tcl
  write_clock_sink_file $build_dir/17_final.clock.tsv core_clk $corners
}
