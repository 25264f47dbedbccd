# ============================================================================
# floorplan_column_pin.sed: slice 0 data pin moved over column 2
# ============================================================================
# expect: MISS pin spn_x_data[0] is at 300.00 on the top edge
/^ *- spn_x_data\[0\] + NET/,/;$/ s/+ \(PLACED\|FIXED\) ( [0-9]* \([0-9]*\) ) N/+ \1 ( 300000 \2 ) N/
