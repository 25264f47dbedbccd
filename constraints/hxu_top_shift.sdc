# ============================================================================
# hxu_top_shift.sdc: top level, scan shift mode
# ============================================================================
set core_period 10000
set scan_mode   1

source constraints/hxu_core.sdc
source constraints/hxu_top_ports.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 4000 [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0    [get_ports scan_in[*]]
set_output_delay {*}$outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0    [get_ports scan_out[*]]
