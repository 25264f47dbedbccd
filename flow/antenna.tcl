# ============================================================================
# antenna.tcl: antenna check of the routed partition
# ============================================================================
source flow/common.tcl
source flow/backend.tcl
load_backend_stage 14_route_detail

set violations [check_antennas -report_file $build_dir/reports/15_antenna.rpt]
save_checked_stage 15_antenna "antenna violations" $violations $build_dir/reports/15_antenna.rpt
