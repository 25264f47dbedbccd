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
if {[info exists partition_views]} {
  foreach {module view_dir} $partition_views {
    read_lef $view_dir/$module.lef
  }
}
read_def $build_dir/$stage.def

# Cells and macros only: the rails and straps would cover them.
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/Physical/*}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# At least 4 pixels a micron, so that a standard cell is still seen on a wide die.
set die   [[ord::get_db_block] getDieArea]
set width [expr {max(800, round(4.0 * [$die dx] / [[ord::get_db_block] getDbUnitsPerMicron]))}]
save_image -width $width {*}$options $build_dir/layout.png
