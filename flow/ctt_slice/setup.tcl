# --------------------------------------------------------------------------
# setup.tcl
# Settings of the slice layout
# --------------------------------------------------------------------------

set design   ctt_slice
set flow_dir [file normalize [file dirname [info script]]/..]
set root_dir [file dirname $flow_dir]

source $flow_dir/common/database.tcl
source $flow_dir/common/libraries.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl

set build_dir [env_or PNR_BUILD $root_dir/build/$design]
set netlist   [env_or PNR_NETLIST $root_dir/build/$design/synth/$design.v]
set sdc_file  [env_or PNR_SDC $root_dir/constraints/${design}_func.sdc]
set threads   [env_or PNR_THREADS 8]
set_thread_count $threads

# The constraints leave scan_en and scan_mode free for the layout, so that
# the enable gets a buffer tree and shift paths are timed
set ::env(CTT_SCAN_FREE) 1

# Libraries: synthesis maps to LVT and SLVT, the taps are RVT
set lef_vts       {R L SL}
set lib_vts       {L SL}
set macro_masters {fakeregfile_128x64}
set block_masters {}

# Outline. The die stays at the area limit of 7,900 um2 that the first
# layout set (51 steps by 328 rows), so it no longer follows the cells.
set utilization 0.53
set core_margin 0.54
set die_step_x  1.728
set row_height  0.27
set site_width  0.054
set die_steps   51
set die_rows    328

# Banks: pairs face a shared channel, backs abut
set bank_master     fakeregfile_128x64
set bank_groups     {tag context segment}
set bank_channel    8.64
set macro_halo      {1.08 0.54}
set pin_track_pitch 0.048

# Taps
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 20

# Layers
set signal_layers M2-M6
set clock_layers  M4-M6
set pin_layer_h   M4
set pin_layer_v   M5

# Every third M6 track is the top's, above the slice
set reserved_layer  M6
set reserved_every  3
set track_offset_m6 0.016
set track_pitch_m6  0.064

# Grid: M5 straps over cells and banks, M6 single-track straps between
# the reserved tracks; the M6 straps are the block's supply pins
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_every 15

# Scan
set scan_enable_port   scan_en
set scan_control_ports {scan_en scan_mode}
set sync_first_pattern {*sync*.first*}
set scan_domains       {clk_core 3 clk_ring 1}
set scan_column        6.0

# Placement
set place_density 0.70
