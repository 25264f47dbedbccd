# ============================================================================
# scan_enable.tcl: scan_en paths of a final level or the unit
# ============================================================================
source checks/kit.tcl

set scope   $env(SCAN_SCOPE)
set out_dir $env(OUT_DIR)
set corners {ss ff}

# ----------------------------------------------------------------------------
# Final netlists and extracted parasitics
# ----------------------------------------------------------------------------
# The unit is the top linked with its partitions' netlists, each partition
# instance with its own level's parasitics.
set levels [expr {$scope eq "hxu_top" ? {hxu_link hxu_mem hxu_top} : [list $scope]}]

define_corners {*}$corners
foreach corner $corners {
  read_kit_libraries $corner $corner
}
foreach level $levels {
  read_verilog [require_file $env(NETLIST_$level)]
}
link_design -hier $scope

set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    dict set instances [get_full_name $cell] [get_property $cell ref_name]
  }
}
if {$scope eq "hxu_top" && [dict size $instances] != 5} {
  error "link: [dict size $instances] partition instances in the unit, not 5"
}
dict for {instance module} $instances {
  read_spef -path $instance [require_file $env(SPEF_$module)]
}
read_spef [require_file $env(SPEF_$scope)]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Capture is timed in func. The edge of scan_en counts from the clock edge at
# the port, with the port's driving cell, and case analysis no longer holds it.
read_sdc constraints/${scope}_func.sdc
set_propagated_clock [all_clocks]
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_input_delay 0 -clock core_clk $scan_enable

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# The worst path to each pin that the enable reaches, setup at one functional
# cycle, with the slew at every pin on the way
file mkdir $out_dir
foreach corner $corners {
  report_checks -from $scan_enable -path_delay max -corner $corner -group_path_count 10000000 \
    -endpoint_path_count 1 -format json -fields {slew} > $out_dir/${scope}_$corner.json
}

# The kit's scan flops and clock gates name their enable SE, and every one of
# them must be on a timed path from scan_en.
set stream [open $out_dir/${scope}_endpoints.txt w]
foreach pin [get_pins -hierarchical */SE] {
  puts $stream [get_full_name $pin]
}
close $stream

# Partition pins on the way, for the table by level
set stream [open $out_dir/${scope}_partition_pins.txt w]
dict for {instance module} $instances {
  puts $stream "$instance/scan_en"
}
close $stream
