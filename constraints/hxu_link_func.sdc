# ============================================================================
# hxu_link_func.sdc: link partition, functional mode
# ============================================================================
set core_period 1000
set scan_mode   0

set bus_loads   constraints/hxu_link_bus_loads.sdc

source constraints/hxu_core.sdc
source constraints/hxu_link_ports.sdc
