# ============================================================================
# hold_repair.tcl: hold repair at the fast corner
# ============================================================================
source flow/common.tcl
source flow/backend.tcl
load_backend_stage 11_clock_repair
estimate_parasitics -placement
read_constraints_on_wires

repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect
check_supplies

save_stage 12_hold_repair

write_stage_reports 12_hold_repair
