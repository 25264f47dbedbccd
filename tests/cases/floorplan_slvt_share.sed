# ============================================================================
# floorplan_slvt_share.sed: every LVT cell swapped to SLVT
# ============================================================================
# expect: MISS slvt share
s/\(_ASAP7_75t\)_L \(+ PLACED\)/\1_SL \2/
