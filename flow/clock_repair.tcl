# ============================================================================
# clock_repair.tcl: setup repair with the clock tree built
# ============================================================================
source flow/common.tcl
source flow/backend.tcl
load_backend_stage 10_clock_tree
estimate_parasitics -placement
read_constraints_on_wires

# Every switching port gets a buffer of its own. Clock and case-analysis
# ports are left out by the command.
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose
global_connect
check_supplies

save_stage 11_clock_repair

write_stage_reports 11_clock_repair
