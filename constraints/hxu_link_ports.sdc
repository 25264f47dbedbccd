# ============================================================================
# hxu_link_ports.sdc: link partition port budgets and views
# ============================================================================
# Inputs take -40 ps at least, so that data from a partition whose clock runs
# up to 40 ps early still meets hold. Outputs take 0, except those that hold
# themselves (below).

# ----------------------------------------------------------------------------
# Partition buses, status, reset and scan
# ----------------------------------------------------------------------------
set bus_inputs [get_ports {
  spn_valid  spn_face  spn_cfg  spn_epoch  spn_index[*]  spn_data[*]
  ret_credit  sts_position[*]  core_rst_n  scan_in[*]
}]
set bus_outputs [get_ports {
  spn_credit_p  spn_credit_m
  ret_valid  ret_link  ret_index[*]  ret_data[*]
  sts_link_up[*]  sts_link_reset[*]  sts_error[*]  sts_idle  sts_acked[*]  sts_partner[*]  sts_heard[*]
  scan_out[*]
}]

set_input_delay  {*}$outside -max 700 $bus_inputs
set_input_delay  {*}$outside -min -40 $bus_inputs
set_output_delay {*}$outside -max 700 $bus_outputs
set_output_delay {*}$outside -min 0   $bus_outputs

# The return bus and the spinor credits hold themselves: these outputs keep
# 40 ps of minimum delay, so that the memory partition's inputs need no hold
# buffers for a link partition whose clock runs up to 40 ps early.
set held_outputs [get_ports {spn_credit_p  spn_credit_m  ret_valid  ret_link  ret_index[*]  ret_data[*]}]

set_output_delay {*}$outside -min -40 $held_outputs

# ----------------------------------------------------------------------------
# Links to the top ports
# ----------------------------------------------------------------------------
set link_inputs [get_ports {
  lnk_p_tx_credit  lnk_p_rx_valid  lnk_p_rx_data[*]
  lnk_m_tx_credit  lnk_m_rx_valid  lnk_m_rx_data[*]
}]
set link_outputs [get_ports {
  lnk_p_tx_valid  lnk_p_tx_data[*]  lnk_p_rx_credit
  lnk_m_tx_valid  lnk_m_tx_data[*]  lnk_m_rx_credit
}]

set_input_delay  {*}$outside -max 450 $link_inputs
set_input_delay  {*}$outside -min -40 $link_inputs
set_output_delay {*}$outside -max 450 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# The register file has a typical view only, so its cells get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
