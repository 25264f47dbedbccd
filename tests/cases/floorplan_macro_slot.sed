# ============================================================================
# floorplan_macro_slot.sed: spinor SRAM moved off its slot
# ============================================================================
# A digit appended to its y coordinate moves the SRAM whatever its row is.
# expect: MISS macro g_slice\[0\].u_slice.g_spinor\[0\].u_sram.u_macro is at
/^ *- g_slice\\\[0\\\]\.u_slice\.g_spinor\\\[0\\\]\.u_sram\.u_macro / s/+ FIXED ( \([0-9]*\) \([0-9]*\) )/+ FIXED ( \1 \20 )/
