# ============================================================================
# floorplan_macro_slot.sed: spinor SRAM moved one row off its slot
# ============================================================================
# expect: MISS macro g_slice\[0\].u_slice.g_spinor\[0\].u_sram.u_macro is at
/^ *- g_slice\\\[0\\\]\.u_slice\.g_spinor\\\[0\\\]\.u_sram\.u_macro / s/+ FIXED ( \([0-9]*\) 37800 )/+ FIXED ( \1 38070 )/
