# ============================================================================
# image.tcl: picture of a placed stage
# ============================================================================
set level     $env(LEVEL)
set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/$level"}]
set stage     [expr {[info exists env(STAGE)] ? $env(STAGE) : "8_detail_place"}]
set kit_dir   $env(FLOW_HOME)/platforms/asap7

source flow/$level.tcl

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $kit_dir/lef/$macro.lef
}
read_def $build_dir/$stage.def

save_image -resolution 0.05 $build_dir/layout.png
