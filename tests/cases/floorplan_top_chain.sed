# ============================================================================
# floorplan_top_chain.sed: chain 0 cut between u_link_t and the top's flops
# ============================================================================
# expect: MISS scan chain 0 is broken after 0 flops
s/ ( u_link_t scan_out\[0\] )//
