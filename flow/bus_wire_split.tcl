# ============================================================================
# bus_wire_split.tcl: near and far slew of every bus piece at a memory pin
# ============================================================================
# Run in the router on a final database with LEVEL=hxu_top, BUILD_DIR and
# CORNER=ss. The pieces are read by flow/bus_wire_split.py.

source flow/common.tcl
read_db $build_dir/17_final.odb
read_constraints
read_spef -corner ss $build_dir/17_final.spef
source flow/bus_nets.tcl
set memory [$block findInst u_mem]
set out [open $build_dir/reports/17_final.bus_wire_split.txt w]
puts $out "pin net direction driver cell span near_slew far_slew wire_cap pin_cap"
foreach iterm [$memory getITerms] {
  if {![bus_pin $iterm] || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
  set other [lindex $others 0]
  if {[$iterm getIoType] eq "OUTPUT"} { set d $iterm; set r $other } else { set d $other; set r $iterm }
  set dc [[[$d getInst] getMaster] getName]
  set pd [get_pins [sta_name "[[$d getInst] getName]/[[$d getMTerm] getName]"]]
  set pr [get_pins [sta_name "[[$r getInst] getName]/[[$r getMTerm] getName]"]]
  lassign [pin_centre $d] x0 y0
  lassign [pin_centre $r] x1 y1
  set span [expr {abs($x0-$x1)+abs($y0-$y1)}]
  set sn [get_nets -of_objects $pd]
  set wc [sta::format_capacitance [$sn wire_capacitance [sta::cmd_corner] max] 4]
  set pc [sta::format_capacitance [$sn pin_capacitance [sta::cmd_corner] max] 4]
  puts $out [format "%s %s %s %s %s %.1f %.1f %.1f %s" [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType] [[$d getInst] getName] $dc $span \
     [get_property $pd slew_max] [get_property $pr slew_max] $wc $pc]
}
close $out
