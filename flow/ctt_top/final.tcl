# --------------------------------------------------------------------------
# final.tcl
# Hand-off database, DEF, netlist and parasitics of the top
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl

read_corner_libraries
load_stage eco
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set final_dir [stage_dir final]

# --------------------------------------------------------------------------
# Slice edges
# --------------------------------------------------------------------------

# A second pass at the slices' south and north edges. The slice's M5 and
# M6 shapes there, from its routed DEF and without the places where the
# top meets its pins, become obstructions of the top itself, and the top
# nets with metal within edge_reach of them are routed again. The abstract
# holds the same shapes (flow/ctt_slice/abstract_exact.py).
set slice_def [env_or PNR_SLICE_DEF $root_dir/build/ctt_slice/final/ctt_slice.def]
set edge_band  200
set edge_reach 60
set pin_room   100

source $flow_dir/ctt_top/slice_edges.tcl
set obstructions [slice_edge_obstructions $slice_def $slice_master $edge_band $pin_room]
set near [slice_edge_nets [stage_dir eco]/$design.def $obstructions $edge_reach]
set block [ord::get_db_block]
puts "final: [llength $obstructions] M5 and M6 obstructions at the slice edges, [dict size $near] top nets near them"

if {[dict size $near] > 0} {
  # The route stage's global-routing settings, as in the ECO
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach name [dict keys $near] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "final: no net $name in the top"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $final_dir/drc.rpt -verbose 1 {*}[env_or PNR_ROUTE_ARGS ""]
  global_connect
  puts "final: [drc_marker_count $final_dir/drc.rpt] router markers after the edge nets were routed again"
}

# The routing's keep-outs beside the supply's M3 landings go
release_supply_landings $landing_layer $landing_margin

# Checks of the finished layout
check_placement -verbose -report_file_name $final_dir/check_placement.rpt
set antennas [check_antennas -report_file $final_dir/antenna.rpt]

# The database and DEF go out before extraction, which would drop the
# router's patches
save_stage final
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $final_dir/$design.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
report_clock_figures $final_dir
report_slice_clocks $final_dir
report_stage final [concat [corner_figures] [placed_figures] [list antennas $antennas]]
