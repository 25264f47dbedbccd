# ============================================================================
# fill.tcl: filler cells in every free site
# ============================================================================
source flow/common.tcl
source flow/backend.tcl
load_backend_stage 15_eco

filler_placement $filler_masters
global_connect
check_placement -verbose
check_supplies

save_stage 16_fill
