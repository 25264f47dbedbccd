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

# Input registers by their pins
# A bus input whose only load is a register has 300 ps of the cycle inside the
# partition, and the view gives its pin the slew limit that the wire to the
# register leaves, which the top's bus then has to meet. A register further
# than input_register_reach from its pin is moved onto the pin, clamped into
# the core, before the scan stitch and legalization.
if {[info exists input_register_reach]} {
  set core_box [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![[$inst getMaster] isSequential]} continue
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set cell_box [$inst getBBox]
    set distance [expr {abs([$cell_box xMin] - $pin_x) + abs([$cell_box yMin] - $pin_y)}]
    if {$distance <= $input_register_reach * $dbu} continue
    set x [expr {min(max($pin_x, [$core_box xMin]), [$core_box xMax] - [$cell_box getDX])}]
    set y [expr {min(max($pin_y, [$core_box yMin]), [$core_box yMax] - [$cell_box getDY])}]
    $inst setLocation $x $y
    incr moved
  }
  puts "input registers: $moved moved onto their pins"
}

save_stage 6_global_place
