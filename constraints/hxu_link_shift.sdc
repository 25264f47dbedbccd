# ============================================================================
# hxu_link_shift.sdc: link partition, scan shift mode
# ============================================================================
set core_period 10000
set scan_mode   1

set bus_loads   constraints/hxu_link_bus_loads.sdc

source constraints/hxu_core.sdc
source constraints/hxu_link_ports.sdc
