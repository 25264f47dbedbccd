# ============================================================================
# hxu_link_shift.sdc: link partition, scan shift mode
# ============================================================================
set core_period 10000
set scan_mode   1

set bus_load_ports {spn_credit_* ret_*}
set bus_load    120

source constraints/hxu_core.sdc
source constraints/hxu_link_ports.sdc
