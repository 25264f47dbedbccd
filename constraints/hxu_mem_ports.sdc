# ============================================================================
# hxu_mem_ports.sdc: memory partition port budgets and views
# ============================================================================
# Every port but the clock crosses to a register of the top or of a link
# partition. Inputs take -40 ps at least, so that data from a partition whose
# clock runs up to 40 ps early still meets hold, except those whose source
# holds them itself (below). Outputs take 0.

# ----------------------------------------------------------------------------
# Fabric channels, partition buses, events, reset and scan
# ----------------------------------------------------------------------------
set crossing_inputs  [all_inputs -no_clocks]
set crossing_outputs [all_outputs]

set_input_delay  {*}$outside -max 700 $crossing_inputs
set_input_delay  {*}$outside -min -40 $crossing_inputs
set_output_delay {*}$outside -max 700 $crossing_outputs
set_output_delay {*}$outside -min 0   $crossing_outputs

# The link partitions hold their return and spinor credit outputs 40 ps past
# their clock, which covers a link partition whose clock runs up to 40 ps
# early, so these inputs take 0.
set held_inputs [get_ports {ret_?_valid  ret_?_link  ret_?_index[*]  ret_?_data[*]  spn_?_credit_p  spn_?_credit_m}]

set_input_delay  {*}$outside -min 0 $held_inputs

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAMs have a typical view only, so their cells get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
