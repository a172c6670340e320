# --------------------------------------------------------------------------
# stages.tcl
# Settings of the slice stages from the clock tree on
# --------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/macro_access.tcl
source $flow_dir/common/ports.tcl
source $flow_dir/common/macro_grid.tcl
source $flow_dir/common/supply_landings.tcl

# ==========================================================================
# Clock tree
# ==========================================================================

# Every input that meets logic gets a buffer beside its pin
set port_buffer        BUFx2_ASAP7_75t_L

# Both clocks enter at the middle of the south edge
set clock_ports        {clk_core clk_ring}
set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_buffers        {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_buffer BUFx8_ASAP7_75t_L

# Memory clock buffers over this many um from the driver of their feed get
# a repeater of this cell: the four buffers of the south register files,
# 38 um from theirs, reached 65.0 ps at their inputs at the slow corner
set macro_feed_reach  20
set macro_feed_buffer BUFx12f_ASAP7_75t_L

# Repair margins in ps. Hold keeps some for the step from estimated to
# extracted wires; at 6 ps, with the ends that met it narrowly padded too,
# the slice carried 2,702 hold buffers, a sixth of its cells.
set setup_margin       10
set hold_margin        3

# ==========================================================================
# Routing
# ==========================================================================

set route_adjust          0.15
set pin_column_margin     0.04
# M3 landings of the supply's via stacks, and the margin that the router's
# 18 nm spacing must add to reach the kit's 25 nm tip-to-side rule
set landing_layer         M3
set landing_margin        0.007
# The band along the south edge, up to the first M6 strip, that the slice's
# own V5 keep clear of (one track offset and three quarters of a pitch)
set south_via_layer       V5
set south_via_band        [expr {$track_offset_m6 + 0.75 * $track_pitch_m6}]
set filler_masters        {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
set rcx_rules             $platform_dir/rcx_patterns.rules

# M6 supply pins on every fifth group of tracks, where the floorplan has
# them on every fifteenth
set strap_m6_dense        5

# Macro straps in um: VDD and VSS pairs as wide as the grid's, with room
# left at the pin edge and beside the grid's own straps
set macro_strap_width     0.12
set macro_strap_gap       0.072
set macro_strap_pitch     1.152
set macro_strap_clearance 0.3
set macro_strap_pin_keep  0.6

# ==========================================================================
# ECO
# ==========================================================================

# On extracted wires hold keeps a few ps more, for the difference of flat
# timing at the top. At 5 ps the flow read 5.1 ps of hold at the fast
# corner where sign-off read 2.7.
set eco_setup_margin      10
set eco_hold_margin       8

# Hold repair may use the delay cells, which the flow's list of cells kept
# out of synthesis bars. The memories ask 50 ps of hold at their write
# pins, five plain buffers each.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
