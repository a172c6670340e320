# --------------------------------------------------------------------------
# clock.tcl
# Clock tree of the top, first cut
# --------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_libraries_liberty SS
load_stage place
read_sdc $sdc_file
source $flow_dir/common/rc.tcl
set_flow_dont_use

# Tree on the ideal constraints, then the constraints again as they read
# behind a built tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock
save_stage clock
