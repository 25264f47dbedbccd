# ============================================================================
# hxu_top_func.sdc: top level, functional mode
# ============================================================================
set core_period 1000
set scan_mode   0

source constraints/hxu_core.sdc
source constraints/hxu_top_ports.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The tester is idle in this mode; the scan ports take the budget of the
# fabric ports beside them on the south edge.
set_input_delay  {*}$outside -max 550 [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0   [get_ports scan_in[*]]
set_output_delay {*}$outside -max 550 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[*]]
