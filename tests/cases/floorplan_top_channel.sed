# ============================================================================
# floorplan_top_channel.sed: u_link_t moved far east of its channel
# ============================================================================
# expect: MISS channel at x
s/^\( *- u_link_t hxu_link + FIXED ( \)\([0-9]*\)/\19\2/
