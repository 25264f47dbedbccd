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
set crossing_inputs  {}
foreach port [all_inputs -no_clocks] {
  if {![string match ft_* [get_full_name $port]]} {
    lappend crossing_inputs $port
  }
}
set crossing_outputs {}
foreach port [all_outputs] {
  if {![string match ft_* [get_full_name $port]]} {
    lappend crossing_outputs $port
  }
}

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
# Feedthrough repeaters
# ----------------------------------------------------------------------------
# Each far bus bit passes one buffer here, inside the top's share of its
# crossing. The arc is timed alone, from pin to pin: the bus ports' 700 ps
# delays would count twice within the top's share, and their -40 ps minimum
# would ask for hold buffers on every arc. Hold of the whole crossing is
# checked by flat timing, so the arc's minimum is 0 and repair leaves it alone.
set feedthrough_budget 100
set feedthrough_inputs  [get_ports {ft_?_in[*]}]
set feedthrough_outputs [get_ports {ft_?_out[*]}]

set_input_delay  0 -clock core_clk $feedthrough_inputs
set_output_delay 0 -clock core_clk $feedthrough_outputs
# Arc budget within the top's share of the crossing, the 30 ps setup
# uncertainty included
set_max_delay $feedthrough_budget -from $feedthrough_inputs -to $feedthrough_outputs
# No hold margin on the arc alone; flat timing holds the whole crossing
set_min_delay 0 -from $feedthrough_inputs -to $feedthrough_outputs

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAMs have a typical view only, so their cells get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
