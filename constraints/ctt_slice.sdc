# --------------------------------------------------------------------------
# ctt_slice.sdc
# Slice constraints, read through a mode file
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

# The top drives every pin, clocks too, from a buffer and loads every output
# with one. Timing views are written without the drivers (CTT_SDC_VIEWS=1),
# since the top times its own buffers and a driver on the clock would count
# into every arc of the view.
set_load 4 [all_outputs]
if {![info exists ::env(CTT_SDC_VIEWS)] || !$::env(CTT_SDC_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

set typical_only_macros {fakeregfile_128x64}
source $here/ctt_margins.sdc

# ==========================================================================
# Port budgets
# ==========================================================================

# Each bus is one registered hop between a register of the west strip (about
# 37 um wide) or the east strip (about 148 um) and a register at the slice
# pin. The farthest pin (slice 3 for west buses, slice 0 for east ones) lies
# about 370 um from its strip, the nearest one channel (12 um at most) away.
# Timed at the slow corner with 5% derates, a line of three BUFx6f_ASAP7_75t_L
# repeaters over 370 um of M6 takes 169 ps, and a launch register 61 ps to its
# output. The port registers of each level stand within 30 ps of its mean
# clock arrival.
#
# Setup, farthest slice. The plan gave an input 30 + 61 + 169 = 260 ps outside
# and an output 30 + 164 + 16 = 210 ps (line and capture setup). On the routed
# top (flat timing of the layouts of commit b1daa76) the bus inputs took up to
# 759 ps: the top's launch register of the latest bit is clocked 63 ps after
# the slice's mean, each bit reaches the four slices through a tree of slew
# buffers (about 270 ps on the latest network bit), and the repeaters with a
# small buffer in each channel take about 280 ps. Bus inputs therefore get 850
# ps outside. The slice's paths from them need at most 202 ps of the 1169 ps
# left after uncertainty (their setup slack at a 500 ps budget was at least
# 467 ps on those layouts), so about 117 ps remain inside, and the latest
# routed arrival had 91 ps to spare. slice_id is tied at the top and keeps 500
# ps, so that the accept decision (queue against slice_id) that writes the
# event FIFOs keeps 669 ps. Outputs leave a register, so they get 600 ps
# outside and keep 569 ps.
#
# Hold, nearest slice, fast corner. The top's launch register needs 31 ps to
# its output, so 30 ps of skew leave 1 ps: inputs have a minimum of 0. The
# top's capture register holds 9 ps and may be clocked 30 ps late, so outputs
# have a minimum of -40 ps: an output may change no earlier than 40 ps after
# the slice's clock.
#
# The top keeps one register of each reset for every slice, beside its pins,
# which needs about 150 ps outside. Resets and scan controls reach every
# register of the slice, so they get 300 ps outside in either domain and the
# rest goes to their trees. Ring hops go to the neighbouring node and get
# 1600 ps of the 4000 ps ring period, as at the top. In shift mode every port
# gets 4000 ps of the 10 ns period, with the same minimums.
#
# The scan ports are wired to the top's own scan ports, whose budgets (540 ps
# in, 600 ps out, 1600 ps on the ring, 4000 ps in shift) lie outside the top,
# with up to 200 um of the top's wire and repeaters between. They get those
# budgets plus 260 ps: 800 ps in and 860 ps out on the core clock, 1860 ps on
# the ring, 4260 ps in shift. The first and last scan registers of a chain
# stand beside the pins, so the slice needs little of the rest.

if {$ctt_mode eq "func"} {
  set input_max        500
  set bus_input_max    850
  set output_max       600
  set control_max      300
  set ring_max         1600
  set scan_in_max      800
  set scan_out_max     860
  set ring_scan_max    1860
} else {
  set input_max        4000
  set bus_input_max    4000
  set output_max       4000
  set control_max      4000
  set ring_max         4000
  set scan_in_max      4260
  set scan_out_max     4260
  set ring_scan_max    4260
}
set input_min  0
set output_min -40

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# --------------------------------------------------------------------------
# clk_core
# --------------------------------------------------------------------------

# West buses from the ingress and credits back to it
set west_in  [get_ports {net_in_* host_in_* net_rsp_credit host_rsp_credit}]
set west_out [get_ports {net_credit host_credit rsp_*}]
set_input_delay  {*}$core -max $bus_input_max $west_in
set_input_delay  {*}$core -min $input_min  $west_in
set_output_delay {*}$core -max $output_max $west_out
set_output_delay {*}$core -min $output_min $west_out

# East buses from the timer wheel and results to the east strip
set east_in  [get_ports {timeout_* arm_slot*}]
set east_out [get_ports {res_*}]
set_input_delay  {*}$core -max $bus_input_max $east_in
set_input_delay  {*}$core -min $input_min  $east_in
set_output_delay {*}$core -max $output_max $east_out
set_output_delay {*}$core -min $output_min $east_out

# Position, tied at the top
set position [get_ports slice_id*]
set_input_delay {*}$core -max $input_max $position
set_input_delay {*}$core -min $input_min $position

# Resets and scan controls
set core_controls [get_ports {rst_core_n rst_ring_core_n scan_en scan_mode}]
set_input_delay {*}$core -max $control_max $core_controls
set_input_delay {*}$core -min $input_min   $core_controls

# Scan chains 0 to 2
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$core -max $scan_in_max  $core_scan_in
set_input_delay  {*}$core -min $input_min    $core_scan_in
set_output_delay {*}$core -max $scan_out_max $core_scan_out
set_output_delay {*}$core -min $output_min $core_scan_out

# --------------------------------------------------------------------------
# clk_ring
# --------------------------------------------------------------------------

# Ring from the west neighbour and to the east one
set ring_in  [get_ports {ring_in_*}]
set ring_out [get_ports {ring_out_*}]
set_input_delay  {*}$ring -max $ring_max   $ring_in
set_input_delay  {*}$ring -min $input_min  $ring_in
set_output_delay {*}$ring -max $ring_max   $ring_out
set_output_delay {*}$ring -min $output_min $ring_out

# Resets
set ring_controls [get_ports {rst_ring_n rst_core_ring_n}]
set_input_delay {*}$ring -max $control_max $ring_controls
set_input_delay {*}$ring -min $input_min   $ring_controls

# Scan chain 3
set_input_delay  {*}$ring -max $ring_scan_max [get_ports {scan_in[3]}]
set_input_delay  {*}$ring -min $input_min     [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max $ring_scan_max [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min $output_min [get_ports {scan_out[3]}]

# ==========================================================================
# Crossings
# ==========================================================================

source $here/ctt_crossings.sdc
