# ============================================================================
# taps.tcl: well taps and row end caps
# ============================================================================
source flow/common.tcl
load_stage 2_floorplan

set halo $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

save_stage 3_taps
