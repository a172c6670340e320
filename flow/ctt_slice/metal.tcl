# --------------------------------------------------------------------------
# metal.tcl
# Metal-only ECO of the routed slice on its spare cells
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/eco/patch.tcl
source $flow_dir/eco/metal.tcl

read_corner_libraries
load_stage patch
eco_cut_resistance
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set metal_dir [stage_dir metal]

# ==========================================================================
# Timing of the 1.2 layout
# ==========================================================================

extract_parasitics -ext_model_file $rcx_rules
write_spef $metal_dir/before.spef
read_spef $metal_dir/before.spef
set before [corner_figures]
file mkdir $metal_dir/before
report_clock_figures $metal_dir/before
report_timing_files $metal_dir before_

# Paths through the old clear and its inverse, which the change splits
set change_nets {eco_net_50 eco_net_51}
report_checks -path_delay max -through [get_nets $change_nets] -group_path_count 4 \
  -fields {slew cap fanout} -digits 3 > $metal_dir/before_change_setup.rpt
report_checks -path_delay min -through [get_nets $change_nets] -group_path_count 4 \
  -fields {slew cap fanout} -digits 3 > $metal_dir/before_change_hold.rpt

# ==========================================================================
# Rewiring
# ==========================================================================

# No cell is placed, so the fill stays and only the changed nets lose
# their wires: the tie nets, the nets the spares read and the new ones
set cells_before [metal_cells]
set snapshot [eco_snapshot]
global_route -start_incremental
set used [metal_apply_changes $::env(PNR_CHANGES)]
set rerouted [eco_destroy_changed_wires $snapshot]
global_route -end_incremental -congestion_report_file $metal_dir/congestion.rpt
detailed_route -output_drc $metal_dir/drc.rpt -verbose 1 {*}[env_or PNR_ROUTE_ARGS ""]
set violations [metal_router_markers $metal_dir/drc.rpt]
if {$violations > 0} {
  error "metal: $violations markers left after detailed routing, see $metal_dir/drc.rpt"
}
global_connect
metal_check_base $cells_before
set antennas [check_antennas -report_file $metal_dir/antenna.rpt]

save_stage metal
file copy -force [stage_dir patch]/scan_chains.txt $metal_dir/scan_chains.txt
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $metal_dir/$design.v

# ==========================================================================
# Figures on extracted wires
# ==========================================================================

extract_parasitics -ext_model_file $rcx_rules
write_spef $metal_dir/$design.spef
read_spef $metal_dir/$design.spef
report_clock_figures $metal_dir
set new_nets {dup_clear_capsules dup_keep_capsules dup_clear_completions dup_keep_completions}
report_checks -path_delay max -through [get_nets $new_nets] -group_path_count 4 \
  -fields {slew cap fanout} -digits 3 > $metal_dir/change_setup.rpt
report_checks -path_delay min -through [get_nets $new_nets] -group_path_count 4 \
  -fields {slew cap fanout} -digits 3 > $metal_dir/change_hold.rpt
set stream [open $metal_dir/before.txt w]
foreach {key value} $before {
  puts $stream [format "%-24s %s" $key $value]
}
close $stream
report_stage metal [concat [corner_figures] [placed_figures] \
  [list antennas $antennas router_violations $violations rerouted_nets $rerouted \
     spare_cells_used [llength $used]]]
