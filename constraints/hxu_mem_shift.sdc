# ============================================================================
# hxu_mem_shift.sdc: memory partition, scan shift mode
# ============================================================================
set core_period 10000
set scan_mode   1

set bus_load_ports {spn_* ret_*}
set bus_load    120

source constraints/hxu_core.sdc
source constraints/hxu_mem_ports.sdc
