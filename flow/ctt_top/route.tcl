# --------------------------------------------------------------------------
# route.tcl
# Global route, repair, fill and detailed route of the top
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
source_tool_hooks
set route_dir [stage_dir route]

# Options of the extraction from the make rules, so that a route with
# markers left still gives figures and the ECO its parasitics
set extract_args [env_or PNR_EXTRACT_ARGS ""]

# --------------------------------------------------------------------------
# Keep-outs over the slices
# --------------------------------------------------------------------------

# The slice's abstract covers only its wires on M1 to M5, so the top's
# router would find gaps there. Over a slice the top keeps to the reserved
# M6 tracks, which the abstract leaves open, and to M7. The keep-outs stop
# short of the slice's edges, where its pins are, except on the layers
# that carry no pins at the west and east edges.
block_slice_layers $slice_keepout_layers $slice_keepout_inset $slice_keepout_edge_layers

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The memories' pins are small M4 squares at their edges, which a via from
# M5 cannot reach without breaking spacing to their supply rails
block_memory_pin_columns $pin_column_layer $pin_column_margin

# The supply's M3 landings, beside which the router's spacing is short of
# the kit's tip-to-side rule
keep_off_supply_landings $landing_layer $landing_margin

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
set slice_boxes [lsort -real -index 0 [lmap inst [get_cells u_slice*] {
  set box [[[ord::get_db_block] findInst [get_full_name $inst]] getBBox]
  list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]
}]]
set die [[ord::get_db_block] getDieArea]
set die_width  [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set_global_routing_region_adjustment [list 0 0 [expr {[lindex $slice_boxes 0 0] - $strip_m6_gap}] $die_height] \
  -layer M6 -adjustment $strip_m6_adjust
set_global_routing_region_adjustment [list [expr {[lindex $slice_boxes end 1] + $strip_m6_gap}] 0 $die_width $die_height] \
  -layer M6 -adjustment $strip_m6_adjust
global_route -guide_file $route_dir/route.guide -congestion_report_file $route_dir/congestion.rpt

# Repair on global-route wires, with the routes kept up to date. The bus
# nets between repeaters are open to it again: a few that the router
# sends round a margin need buffers there.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match bus_repeater_* [[$iterm getInst] getName]]} {
      $net setDoNotTouch 0
      incr released
      break
    }
  }
}
puts "route: $released bus nets open to repair"
estimate_parasitics -global_routing
report_timing_files $route_dir global_
global_route -start_incremental
repair_design
repair_setup_scan_off $scan_control_ports $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 {*}[env_or PNR_HOLD_ARGS ""]
move_cells_off_slices
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/congestion_repair.rpt
check_placement -verbose -report_file_name $route_dir/check_placement.rpt

# Detailed routing only starts on a design that nearly meets timing and
# routes globally without overflow. Setup is judged with scan off, as in
# the func mode of sign-off: with scan free, scan_en is timed as data at
# the core period, which the shift mode gives 10 ns.
estimate_parasitics -global_routing
report_timing_files $route_dir repaired_
set setup_floor [env_or PNR_ROUTE_SETUP_FLOOR -15]
set hold_wns    [worst_slack -min]
set scan_ports  [get_ports {scan_en scan_mode}]
set_case_analysis 0 $scan_ports
set setup_wns   [worst_slack -max]
report_checks -path_delay max -group_path_count 20 -digits 1 > $route_dir/repaired_func_setup.rpt
unset_case_analysis $scan_ports
puts [format "route: after global route setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
if {$setup_wns < $setup_floor || $hold_wns < $setup_floor} {
  error "route: timing is too far off for detailed routing (setup $setup_wns, hold $hold_wns ps)"
}
set antennas_global [check_antennas -report_file $route_dir/antenna_global.rpt]

# --------------------------------------------------------------------------
# Fill and detailed route
# --------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_placement -verbose -report_file_name $route_dir/check_filled.rpt

# The route must end clean by itself. Where it stops with markers, from a
# time limit or because it does not converge, the stage fails: a route cut
# by the clock depends on the machine's speed, and so would every later
# stage.
set route_args [env_or PNR_ROUTE_ARGS ""]
detailed_route -output_drc $route_dir/drc.rpt -verbose 1 {*}$route_args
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

extract_parasitics -ext_model_file $rcx_rules {*}$extract_args
write_spef $route_dir/$design.spef
read_spef $route_dir/$design.spef
report_clock_figures $route_dir
report_slice_clocks $route_dir
report_stage route [concat [corner_figures] [placed_figures] [list antennas $antennas router_violations $violations]]
