# ============================================================================
# views.tcl: abstract and timing view of a placed partition
# ============================================================================
source flow/common.tcl
if {[llength $corners] != 1} {
  error "views: one corner per session, got $corners"
}
set sdc_file constraints/${level}_view.sdc
set stage [expr {[info exists env(STAGE)] ? $env(STAGE) : "8_detail_place"}]
load_stage $stage

lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
estimate_parasitics -placement

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -corner $corners -library_name ${level}_$corners -cell_name $level \
  $view_dir/${level}_$corners.lib

if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
