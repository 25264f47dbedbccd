# ============================================================================
# hxu_link_func.sdc: link partition, functional mode
# ============================================================================
set core_period 1000
set scan_mode   0

set bus_load_ports {spn_credit_* ret_*}
set bus_load    120

source constraints/hxu_core.sdc
source constraints/hxu_link_ports.sdc
