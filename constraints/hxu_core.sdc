# ============================================================================
# hxu_core.sdc: core clock, margins and port electricals
# ============================================================================
# Sourced by every mode file after it sets core_period and scan_mode.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Shift or capture, held by case analysis in each mode
set_case_analysis $scan_mode [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port electricals
# ----------------------------------------------------------------------------
# A partition's timing views are written with drive_ports at 0, because the
# model would count the driving cell into every arc.
if {![info exists drive_ports] || $drive_ports} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# A partition's bus outputs drive the first piece of the top's bus wires, as
# the top's bus plan gives it for each port.
if {[info exists bus_loads]} {
  source $bus_loads
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
