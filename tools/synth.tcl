# ============================================================================
# synth.tcl: gatesyn synthesis of one level
# ============================================================================
# Run from the project root:
#   gatesyn tools/synth.tcl LEVEL OUT_DIR SDC THREADS RTL_FILE...
# Macros and hardened partitions stay instances, timed by their Liberty.

lassign $argv level out_dir sdc_file threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef

# LVT first: it sets the units and gives the flops. SLVT only where timing needs it.
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

set macro_names {fakeregfile_64x64 fakeram_256x128 fakeram7_128x64}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

# Hardened partitions are timed by the slow-corner views of their placement.
if {[info exists env(HXU_VIEW_LIBS)]} {
  foreach view $env(HXU_VIEW_LIBS) {
    read_liberty $view
  }
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macro_names {
  read_lef $lef_dir/$macro.lef
}

# Every register must have a scan twin with the same output: SDFH* replaces DFFHQN*
# after the floorplan. DFFHQx4, falling-edge, set/reset flops and latches have none.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  SDF*  DFFHQx4_*  DFFLQ*  DFFASR*  DHL*  DLL*
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
set_thread_count $threads
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs core_rst_n

read_slang -top $level {*}$rtl_files

# Partitions that are hardened apart are black boxes at the level above.
if {[info exists env(HXU_BLACKBOXES)]} {
  foreach module $env(HXU_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# Clock gates stay, the always-open ones as well.
set_dont_touch [get_cells -quiet -hierarchical *u_icg]

# Feedthrough repeaters stay, one buffer a far bus bit.
set_dont_touch [get_cells -quiet -hierarchical *u_buffer]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

report_results            > $out_dir/results.rpt
report_cell_usage         > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_memories           > $out_dir/memories.rpt

write_netlist $out_dir/$level.v
