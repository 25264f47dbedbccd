# ============================================================================
# common.tcl: kit views, level settings and stage hand-over
# ============================================================================
# Every stage runs from the project root with LEVEL set, e.g. LEVEL=hxu_link.

set level     $env(LEVEL)
set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/$level"}]
set kit_dir   $env(FLOW_HOME)/platforms/asap7
file mkdir $build_dir/reports

source flow/$level.tcl

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set lef_dir $kit_dir/lef
set lib_dir $kit_dir/lib/NLDM

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}

if {[info exists partition_views]} {
  foreach {module view_dir} $partition_views {
    read_lef $view_dir/$module.lef
  }
}

# Setup is reported at the slow corner, hold at the fast one. A session that
# writes timing views loads only its own corner (CORNER).
set corners [expr {[info exists env(CORNER)] ? $env(CORNER) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
  }
  # The macros ship one typical view, which serves both corners.
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  if {[info exists partition_views]} {
    foreach {module view_dir} $partition_views {
      read_liberty -corner $corner $view_dir/${module}_$corner.lib
    }
  }
}

# ----------------------------------------------------------------------------
# Stage hand-over
# ----------------------------------------------------------------------------
# Reads the constraints and stops on any name that matches nothing.
proc read_constraints {} {
  global kit_dir sdc_file
  with_output_to_variable messages { read_sdc $sdc_file }
  puts -nonewline $messages
  set unmatched [regexp -all -line {^.*(not found|does nothing|matches nothing).*$} $messages]
  if {$unmatched > 0} {
    error "$sdc_file: $unmatched constraint(s) match nothing"
  }
  source $kit_dir/setRC.tcl
}

proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global build_dir
  write_db  $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Every supply pin must sit on its net. Once the cells stand on rows, each net
# must also be one connected grid.
proc check_supplies {{on_rows 1}} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr loose
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins are unconnected"
  }
  if {$on_rows} {
    check_power_grid -net VDD
    check_power_grid -net VSS
  }
}

set sdc_file constraints/${level}_func.sdc
