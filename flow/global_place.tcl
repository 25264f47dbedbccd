# ============================================================================
# global_place.tcl: first global placement
# ============================================================================
source flow/common.tcl
load_stage 5_scan_swap

# Pin channels take cells only up to channel_density, to keep their tracks
# for the SRAM nets. The blockages serve this placement alone and are removed
# after it, so that repair can still put hold buffers there and the DEF
# carries no blockage that is both soft and partial.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set channel_blockages {}
if {[info exists pin_channels]} {
  foreach channel $pin_channels {
    lassign [lmap value $channel {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $channel_density
    $blockage setSoft
    lappend channel_blockages $blockage
  }
}

# Cells that the level places itself
if {[info exists pre_place_script]} {
  source $pre_place_script
}

lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

global_placement -timing_driven -routability_driven -density $place_density -skip_io

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

save_stage 6_global_place
