# --------------------------------------------------------------------------
# eco.tcl
# Timing and limit repair on the routed slice
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl
source $flow_dir/common/eco.tcl

read_corner_libraries
load_stage route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set_flow_dont_use
unset_dont_use $hold_cells
set eco_dir [stage_dir eco]

# Extracted wires of the routed layout
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/before.spef
read_spef $eco_dir/before.spef
set before [corner_figures]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

remove_fillers
set snapshot [eco_snapshot]
global_route -start_incremental
repair_design
repair_setup_scan_off $scan_control_ports $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 {*}[env_or PNR_HOLD_ARGS ""]

# Only new and resized cells move
set locked [eco_lock_unchanged $snapshot]
detailed_placement
eco_unlock $locked
check_placement -verbose -report_file_name $eco_dir/check_placement.rpt

# --------------------------------------------------------------------------
# Route the changed nets, fill again
# --------------------------------------------------------------------------

set rerouted [eco_destroy_changed_wires $snapshot]
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
filler_placement $filler_masters
global_connect
set route_args [env_or PNR_ROUTE_ARGS ""]
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1 {*}$route_args
set violations [drc_marker_count $eco_dir/drc.rpt]
if {$violations > 0} {
  error "eco: $violations markers left after detailed routing, see $eco_dir/drc.rpt"
}
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
global_connect
check_placement -verbose -report_file_name $eco_dir/check_filled.rpt

save_stage eco

# --------------------------------------------------------------------------
# Figures on extracted wires
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/$design.spef
read_spef $eco_dir/$design.spef
report_clock_figures $eco_dir
set stream [open $eco_dir/before.txt w]
foreach {key value} $before {
  puts $stream [format "%-24s %s" $key $value]
}
close $stream
report_stage eco [concat [corner_figures] [placed_figures] \
  [list antennas $antennas router_violations $violations rerouted_nets $rerouted]]
