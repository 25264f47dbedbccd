# ============================================================================
# floorplan_pin_moved.sed: link pin moved to the south edge
# ============================================================================
# expect: MISS pin lnk_p_tx_valid is on the bottom edge
/^ *- lnk_p_tx_valid + NET/,/;$/ s/+ PLACED ( \([0-9]*\) [0-9]* ) [NS]/+ PLACED ( \1 42 ) N/
