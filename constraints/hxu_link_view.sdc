# ============================================================================
# hxu_link_view.sdc: link partition, functional mode for timing views
# ============================================================================
set drive_ports 0

source constraints/hxu_link_func.sdc
