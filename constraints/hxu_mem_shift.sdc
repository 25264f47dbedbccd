# ============================================================================
# hxu_mem_shift.sdc: memory partition, scan shift mode
# ============================================================================
set core_period 10000
set scan_mode   1

set bus_loads   constraints/hxu_mem_bus_loads.sdc

source constraints/hxu_core.sdc
source constraints/hxu_mem_ports.sdc
