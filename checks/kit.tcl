# ============================================================================
# kit.tcl: ASAP7 views and supplies read by the checks
# ============================================================================

set kit_dir       $env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeregfile_64x64 fakeram_256x128 fakeram7_128x64}

# Supply of each corner's Liberty, in volts
set supply_volts  {ss 0.63 tt 0.70 ff 0.77}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty input: $path"
  }
  return $path
}

proc read_kit_lefs {} {
  global kit_dir macro_masters
  foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
                    {*}$macro_masters] {
    read_lef [require_file $kit_dir/lef/$lef.lef]
  }
}

# The netlists use LVT and SLVT cells only. The macros ship one typical view,
# which serves every corner.
proc read_kit_libraries {corner {scene ""}} {
  global kit_dir macro_masters
  set suffix  [string toupper $corner]
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {LVT SLVT} {
    foreach name [list SEQ_${vt}_${suffix}_nldm_220123.lib \
                       INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                       SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                       AO_${vt}_${suffix}_nldm_211120.lib.gz \
                       OA_${vt}_${suffix}_nldm_211120.lib.gz] {
      read_liberty {*}$options [require_file $kit_dir/lib/NLDM/asap7sc7p5t_$name]
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$options [require_file $kit_dir/lib/NLDM/$macro.lib]
  }
}

# M8 and M9 have no resistance in the platform's values. Take them from the
# kit's extraction rules, or the grid above M7 cannot be solved.
proc set_upper_layer_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.44656e-03
  set_layer_rc -layer M9 -resistance 8.89465e-03
}
