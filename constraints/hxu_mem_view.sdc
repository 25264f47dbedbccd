# ============================================================================
# hxu_mem_view.sdc: memory partition, functional mode for timing views
# ============================================================================
set drive_ports 0

source constraints/hxu_mem_func.sdc
