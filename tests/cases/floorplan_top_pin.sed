# ============================================================================
# floorplan_top_pin.sed: top link pin moved to the south edge
# ============================================================================
# expect: MISS pin lnk_xp_tx_valid is on the bottom edge
/^ *- lnk_xp_tx_valid + NET/,/;$/ s/+ PLACED ( \([0-9]*\) [0-9]* ) [NS]/+ PLACED ( \1 42 ) N/
