# --------------------------------------------------------------------------
# clock.tcl
# Clock trees and timing repair of the slice
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl

read_corner_libraries
load_stage place
read_sdc $sdc_file
source $flow_dir/common/rc.tcl
set_flow_dont_use
unset_dont_use $hold_cells
set clock_dir [stage_dir clock]

# Inputs that meet logic straight from the pin get a buffer first
buffer_input_ports $port_buffer $clock_ports
detailed_placement

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# The memories come off the nets first: the tree builder would give them a
# tree of their own, clocked well ahead of the registers that feed them
set macro_pins [macro_clock_pins $clock_ports]
detach_macro_clocks $macro_pins

# Options of the tree builder come from the make rules (PNR_CTS_ARGS)
set cts_args [env_or PNR_CTS_ARGS ""]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_args

attach_macro_clocks $macro_pins $macro_clock_buffer
repeat_far_macro_clocks $macro_feed_buffer $macro_feed_reach 3.0
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $clock_dir/skew_tree.rpt

# --------------------------------------------------------------------------
# Repair behind the tree
# --------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_setup_scan_off $scan_control_ports $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 {*}[env_or PNR_HOLD_ARGS ""]
detailed_placement
check_placement -verbose -report_file_name $clock_dir/check_placement.rpt

# Read once more on the legal placement, for the figures
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures $clock_dir
report_stage clock [concat [corner_figures] [placed_figures]]
save_stage clock
