# ============================================================================
# floorplan_top_chain_order.sed: chain 0 enters u_link_t ahead of u_link_z
# ============================================================================
# expect: MISS scan chain 0 passes the partitions as u_link_x, u_link_y, u_mem, u_link_t, not
s/( u_link_z scan_in\[0\] )/( SWAP )/
s/( u_link_t scan_in\[0\] )/( u_link_z scan_in[0] )/
s/( SWAP )/( u_link_t scan_in[0] )/
