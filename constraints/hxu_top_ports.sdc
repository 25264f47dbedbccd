# ============================================================================
# hxu_top_ports.sdc: top level port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Links to the PHYs
# ----------------------------------------------------------------------------
set link_inputs  [get_ports {lnk_*_tx_credit lnk_*_rx_valid lnk_*_rx_data[*]}]
set link_outputs [get_ports {lnk_*_tx_valid lnk_*_tx_data[*] lnk_*_rx_credit}]

set_input_delay  {*}$outside -max 400 $link_inputs
set_input_delay  {*}$outside -min 0   $link_inputs
set_output_delay {*}$outside -max 400 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# ----------------------------------------------------------------------------
# Fabric and reset
# ----------------------------------------------------------------------------
set fabric_inputs [get_ports {
  fab_wr_valid  fab_wr_cfg  fab_wr_addr[*]  fab_wr_data[*]
  fab_rd_valid  fab_rd_addr[*]
  core_rst_n
}]
set fabric_outputs [get_ports {
  fab_wr_ready  fab_rd_ready  fab_rd_rvalid  fab_rd_rdata[*]
  fab_evt_done  fab_evt_link_reset[*]  fab_evt_link_error
}]

set_input_delay  {*}$outside -max 550 $fabric_inputs
set_input_delay  {*}$outside -min 0   $fabric_inputs
set_output_delay {*}$outside -max 550 $fabric_outputs
set_output_delay {*}$outside -min 0   $fabric_outputs
