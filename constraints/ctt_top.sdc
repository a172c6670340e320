# --------------------------------------------------------------------------
# ctt_top.sdc
# Top-level constraints, read through a mode file
# --------------------------------------------------------------------------

set here [file dirname [info script]]

# ==========================================================================
# Clocks
# ==========================================================================

if {$ctt_mode eq "func"} {
  set core_period 1205
  set ring_period 4000
} else {
  set core_period 10000
  set ring_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# ==========================================================================
# Mode
# ==========================================================================

# Scan off at speed, shifting in shift mode. The layout can leave both inputs
# free (CTT_SCAN_FREE=1), so that hold repair also sees the shift paths.
set scan_value [expr {$ctt_mode eq "shift" ? 1 : 0}]
if {![info exists ::env(CTT_SCAN_FREE)] || !$::env(CTT_SCAN_FREE)} {
  # scan_en and scan_mode are static in each mode
  set_case_analysis $scan_value [get_ports {scan_en scan_mode}]
}

# ==========================================================================
# Drivers, loads and margins
# ==========================================================================

# The tracker's timing views are written without the drivers
# (CTT_SDC_VIEWS=1), which the chip times itself
set_load 4 [all_outputs]
if {![info exists ::env(CTT_SDC_VIEWS)] || !$::env(CTT_SDC_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

set typical_only_macros {fakeregfile_128x64 fakeram7_64x256}
source $here/ctt_margins.sdc

# ==========================================================================
# Port budgets
# ==========================================================================

if {$ctt_mode eq "func"} {
  set input_max   540
  set output_max  600
  set control_max 400
  set ring_max    1600
} else {
  set input_max   4000
  set output_max  4000
  set control_max 4000
  set ring_max    4000
}
set input_min  0
set output_min 0

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# --------------------------------------------------------------------------
# clk_core
# --------------------------------------------------------------------------

# West events and responses
set west_in  [get_ports {net_valid net_data* host_valid host_data*}]
set west_out [get_ports {net_ready host_ready net_rsp_* host_rsp_*}]
set_input_delay  {*}$core -max $input_max  $west_in
set_input_delay  {*}$core -min $input_min  $west_in
set_output_delay {*}$core -max $output_max $west_out
set_output_delay {*}$core -min $output_min $west_out

# East completions and aborts
set east_in  [get_ports {cpl_ready abort_ready}]
set east_out [get_ports {cpl_valid cpl_data* abort_valid abort_data*}]
set_input_delay  {*}$core -max $input_max  $east_in
set_input_delay  {*}$core -min $input_min  $east_in
set_output_delay {*}$core -max $output_max $east_out
set_output_delay {*}$core -min $output_min $east_out

# Scan controls
set core_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $control_max $core_controls
set_input_delay {*}$core -min $input_min   $core_controls

# Scan chains: bit 3 of each group of four is the ring chain of its level
set core_scan_in  {}
set core_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
for {set bit 0} {$bit < 20} {incr bit} {
  if {$bit % 4 == 3} {
    lappend ring_scan_in  "scan_in\[$bit\]"
    lappend ring_scan_out "scan_out\[$bit\]"
  } else {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
  }
}
set_input_delay  {*}$core -max $input_max  [get_ports $core_scan_in]
set_input_delay  {*}$core -min $input_min  [get_ports $core_scan_in]
set_output_delay {*}$core -max $output_max [get_ports $core_scan_out]
set_output_delay {*}$core -min $output_min [get_ports $core_scan_out]

# --------------------------------------------------------------------------
# clk_ring
# --------------------------------------------------------------------------

# Control ring
set ring_in  [get_ports {ring_in_*}]
set ring_out [get_ports {ring_out_*}]
set_input_delay  {*}$ring -max $ring_max   $ring_in
set_input_delay  {*}$ring -min $input_min  $ring_in
set_output_delay {*}$ring -max $ring_max   $ring_out
set_output_delay {*}$ring -min $output_min $ring_out

# Ring scan chains
set_input_delay  {*}$ring -max $ring_max   [get_ports $ring_scan_in]
set_input_delay  {*}$ring -min $input_min  [get_ports $ring_scan_in]
set_output_delay {*}$ring -max $ring_max   [get_ports $ring_scan_out]
set_output_delay {*}$ring -min $output_min [get_ports $ring_scan_out]

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# Each reset gets a delay of 0 against its own clock, only so that every
# input is constrained; the bound below is what times it
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$ring 0 [get_ports rst_ring_n]

# rst_core_n and rst_ring_n reach only the clear pins of the reset
# synchronizers; the wire from the pin is bounded to one core period so that
# every synchronizer sees the assertion within a cycle
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_ring_n}]
# Release is resynchronized in each domain, so removal is not timed
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ==========================================================================
# Crossings
# ==========================================================================

source $here/ctt_crossings.sdc
