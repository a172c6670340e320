# --------------------------------------------------------------------------
# route.tcl
# Global route, repair, fill and detailed route of the slice
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl

read_corner_libraries
load_stage clock
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set_flow_dont_use
unset_dont_use $hold_cells
set route_dir [stage_dir route]

# --------------------------------------------------------------------------
# Supply straps
# --------------------------------------------------------------------------

# The register files draw most of the slice's power (67 of 73 mW). Fed where
# the top's M7 straps cross them, the floorplan's thin M6 pins dropped 1.6 %
# of the supply, so the slice gets M6 pins three times as dense, and each
# macro M5 strap pairs of its own.
add_m6_straps $strap_m6_dense $reserved_every $track_offset_m6 $track_pitch_m6 $core_margin
add_macro_straps $macro_strap_width $macro_strap_gap $macro_strap_pitch \
  $macro_strap_clearance $macro_strap_pin_keep 0.012 0.048
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The reserved M6 tracks are obstructions of the floorplan, so the top's
# channels stay free without a layer limit of their own
set_routing_layers -signal $signal_layers -clock $clock_layers
block_macro_pin_columns M5 $pin_column_margin
keep_off_supply_landings $landing_layer $landing_margin
keep_vias_off_south_track $south_via_layer $south_via_band
set_global_routing_layer_adjustment $signal_layers $route_adjust
global_route -guide_file $route_dir/route.guide -congestion_report_file $route_dir/congestion.rpt

# Repair on global-route wires, with the routes kept up to date
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_setup_scan_off $scan_control_ports $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 {*}[env_or PNR_HOLD_ARGS ""]
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/congestion_repair.rpt
check_placement -verbose -report_file_name $route_dir/check_placement.rpt

# Detailed routing only starts on a design that nearly meets timing
estimate_parasitics -global_routing
set setup_floor [env_or PNR_ROUTE_SETUP_FLOOR -15]
set setup_wns   [worst_slack -max]
set hold_wns    [worst_slack -min]
puts [format "route: after global route setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
if {$setup_wns < $setup_floor || $hold_wns < $setup_floor} {
  error "route: timing is too far off for detailed routing (setup $setup_wns, hold $hold_wns ps)"
}

# ASAP7 has no antenna rules; the check runs to say so
set antennas_global [check_antennas -report_file $route_dir/antenna_global.rpt]

# --------------------------------------------------------------------------
# Fill and detailed route
# --------------------------------------------------------------------------

# Fill goes in ahead of detailed routing, so that the router sees it
filler_placement $filler_masters
global_connect
check_placement -verbose -report_file_name $route_dir/check_filled.rpt

# Options the router's own run needs come from the make rules. The route
# must end clean by itself; markers left, from a time limit or otherwise,
# fail the stage.
set route_args [env_or PNR_ROUTE_ARGS ""]
detailed_route -output_drc $route_dir/drc.rpt \
  -verbose 1 {*}$route_args
set violations [drc_marker_count $route_dir/drc.rpt]
if {$violations > 0} {
  error "route: $violations markers left after detailed routing, see $route_dir/drc.rpt"
}
set antennas [check_antennas -report_file $route_dir/antenna.rpt]
global_connect

save_stage route

# --------------------------------------------------------------------------
# Figures on extracted wires
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $route_dir/$design.spef
read_spef $route_dir/$design.spef
report_clock_figures $route_dir
report_stage route [concat [corner_figures] [placed_figures] [list antennas $antennas router_violations $violations]]
