# --------------------------------------------------------------------------
# setup.tcl
# Settings of the top layout
# --------------------------------------------------------------------------

set design   ctt_top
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
set lef_vts              {R L SL}
set lib_vts              {L SL}
set macro_masters        {fakeram7_64x256 fakeregfile_128x64}
set block_masters        {ctt_slice}
set block_dir(ctt_slice) [env_or PNR_SLICE_VIEWS $root_dir/build/ctt_slice/views]

# Outline: slices in one row between the strips, on a die five times as
# wide as it is high
set aspect_ratio  5.0
set utilization   0.50
set core_margin   0.54
set step_x        1.728
set step_y        0.192
set row_height    0.27
set slice_master  ctt_slice
set slice_count   4
set slice_channel 10.368
set slice_margin  5.0
set west_units    {u_ingress u_ring_node u_top_regs u_reset_dist}
set east_units    {u_reorder u_timer_wheel u_egress}

# East strip: the wheel banks stand in two columns back to back, pins
# outwards, each 256-bit edge facing a field of its own logic; the reorder
# banks stand against the east edge, north and south
set wheel_master    fakeram7_64x256
set wheel_pattern   {*wheel_bank*}
set wheel_gap       20.736
set wheel_back      0.54
set reorder_master  fakeregfile_128x64
set reorder_pattern {*reorder_bank*}
set macro_halo      {1.08 0.54}
set channel_density 60

# Taps
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 20

# Layers: M8 and M9 carry only power
set signal_layers M2-M7
set clock_layers  M4-M7
set pin_layer_h   M4
set pin_layer_v   M5

# Grid
set strap_m5_width  0.12
set strap_m5_pitch  5.4
set strap_m6_width  0.288
set strap_m6_pitch  5.4
set strap_m7_width  0.544
set strap_m7_pitch  10.8
set strap_top_width 1.8
set strap_top_space 1.0
set strap_top_pitch 5.6

# Over the slices, whose supply pins are single-track M6 lines, M7 straps
# stand close, so that no pin runs far between two feeds
set slice_m7_width  0.288
set slice_m7_pitch  0.9

# Supply pads of the chip grid above M9: 16 um, in four rows, each over
# three straps of its net, nets alternating every four strap pitches
set pad_size       16.0
set pad_rows       {14.25 42.75 71.25 99.75}
set pad_step       4
set pad_point_step 1.6

# Scan
set scan_enable_port   scan_en
set sync_first_pattern {*sync*.first*}
set scan_domains       {clk_core 3 clk_ring 1}
set scan_column        6.0
set clock_gate_pattern ICG*
set free_pattern       u_reset_dist.slice_rst*

# Placement
set place_density 0.70
