# ============================================================================
# views_routed.tcl: abstract and timing view of a routed partition
# ============================================================================
source flow/common.tcl
source flow/backend.tcl
if {[llength $corners] != 1} {
  error "views: one corner per session, got $corners"
}
set sdc_file constraints/${level}_view.sdc
load_backend_stage 17_final

set view_dir $build_dir/views_routed
file mkdir $view_dir
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $view_dir/${level}_$corners.spef
read_spef -corner $corners $view_dir/${level}_$corners.spef

write_timing_model -corner $corners -library_name ${level}_$corners -cell_name $level \
  $view_dir/${level}_$corners.lib
if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
