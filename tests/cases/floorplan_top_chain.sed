# ============================================================================
# floorplan_top_chain.sed: chain 0 cut ahead of the first partition
# ============================================================================
# expect: MISS scan chain 0 is broken after
s/ ( u_link_x scan_in\[0\] )//
