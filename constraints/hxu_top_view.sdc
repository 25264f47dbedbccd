# ============================================================================
# hxu_top_view.sdc: top level, functional mode for timing views
# ============================================================================
set drive_ports 0

source constraints/hxu_top_func.sdc
