# ============================================================================
# floorplan_pin_moved.sed: link pin moved to the south edge
# ============================================================================
# Applied to a placed DEF; the floorplan check must then fail on pin sides.
/^ *- lnk_p_tx_valid + NET/,/;$/ s/+ PLACED ( \([0-9]*\) [0-9]* ) [NS]/+ PLACED ( \1 42 ) N/
