# ============================================================================
# hxu_mem_func.sdc: memory partition, functional mode
# ============================================================================
set core_period 1000
set scan_mode   0

set bus_loads   constraints/hxu_mem_bus_loads.sdc

source constraints/hxu_core.sdc
source constraints/hxu_mem_ports.sdc
