# ============================================================================
# final_slvt_share.sed: every LVT standard cell swapped to SLVT
# ============================================================================
# expect: SLVT SHARE FAIL: hxu_mem
/ \(FILLER\|TAPCELL\|DECAP\)/!s/^\( *- [^ ]* [^ ]*_ASAP7_75t\)_L /\1_SL /
