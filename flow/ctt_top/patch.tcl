# --------------------------------------------------------------------------
# patch.tcl
# Patched slice views and spare cells on the routed top
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/eco/patch.tcl
source $flow_dir/ctt_top/slice_edges.tcl

# The routed top of 1.1 with the patched slice's abstract, whose pins are
# those of 1.1 and whose obstructions follow the slice's new wires
read_libraries_lef
read_def $build_dir/final/$design.def

# A DEF carries no supply rules, which the floorplan gave the database; the
# fill and spare cells of this stage need them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
read_corner_libraries
eco_cut_resistance
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set_flow_dont_use
unset_dont_use $hold_cells
source_tool_hooks
set patch_dir [stage_dir patch]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The route stage's global-routing settings, as in the ECO
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extracted wires of the 1.1 top with the patched slice's timing views
extract_parasitics -ext_model_file $rcx_rules
write_spef $patch_dir/before.spef
read_spef $patch_dir/before.spef
set before [corner_figures]
file mkdir $patch_dir/before
report_clock_figures $patch_dir/before
report_timing_files $patch_dir before_

remove_fillers
set snapshot [eco_snapshot]
global_route -start_incremental

# ==========================================================================
# Spare cells
# ==========================================================================

# The slice's cluster of twelve on a grid over each strip, off the
# memories. At a pitch of 12 um, as in the slice, the strips took 87
# clusters, 3% of the top's cells; at 17 um they take about 1.5%.
set spare_masters {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L
  NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
  AOI22xp5_ASAP7_75t_L AOI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L
  XOR2xp5_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
}
set spare_tie   TIELOx1_ASAP7_75t_L
set spare_pitch 17.0
set spare_keep  1.5

set core [$block getCoreArea]
set slice_x0 {}
set slice_x1 {}
set memories {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_x0 [expr {[$box xMin] / double($dbu)}]
    lappend slice_x1 [expr {[$box xMax] / double($dbu)}]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend memories [list [expr {[$box xMin] / double($dbu) - $spare_keep}] [expr {[$box yMin] / double($dbu) - $spare_keep}] \
                           [expr {[$box xMax] / double($dbu) + $spare_keep}] [expr {[$box yMax] / double($dbu) + $spare_keep}]]
  }
}
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set strips [list \
  [list [expr {[$core xMin] / double($dbu)}] $core_y0 [expr {[tcl::mathfunc::min {*}$slice_x0] - $spare_keep}] $core_y1] \
  [list [expr {[tcl::mathfunc::max {*}$slice_x1] + $spare_keep}] $core_y0 [expr {[$core xMax] / double($dbu)}] $core_y1]]
set centres {}
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  set columns [expr {max(1, int(round(($x1 - $x0) / $spare_pitch)))}]
  set rows    [expr {max(1, int(round(($y1 - $y0) / $spare_pitch)))}]
  lappend centres {*}[eco_spare_centres [list $strip] $columns $rows $memories]
}
set spare_cells [eco_place_spares $centres $spare_masters $spare_tie]
eco_keep_spares $spare_cells

set locked [eco_lock_unchanged $snapshot]
detailed_placement
eco_unlock $locked

# ==========================================================================
# Hold on the patched slice's views
# ==========================================================================

# Only ends that miss the ECO's margin on the new views get cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 {*}[env_or PNR_HOLD_ARGS ""]
set locked [eco_lock_unchanged $snapshot]
detailed_placement
eco_unlock $locked
check_placement -verbose -report_file_name $patch_dir/check_placement.rpt

# ==========================================================================
# Slice edges and changed nets
# ==========================================================================

# The patched slice's M5 and M6 shapes at its edges join the top's
# obstructions, and top nets near them are routed again
set slice_def [env_or PNR_SLICE_DEF $root_dir/build/ctt_slice/patch/ctt_slice.def]
set obstructions [slice_edge_obstructions $slice_def $slice_master 200 100]
set near [slice_edge_nets $build_dir/final/$design.def $obstructions 60]
foreach name [dict keys $near] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "patch: [llength $obstructions] slice edge obstructions, [dict size $near] top nets near them"

set rerouted [eco_destroy_changed_wires $snapshot]
global_route -end_incremental -congestion_report_file $patch_dir/congestion.rpt
filler_placement $filler_masters
global_connect
detailed_route -output_drc $patch_dir/drc.rpt -verbose 1 {*}[env_or PNR_ROUTE_ARGS ""]
set violations [drc_marker_count $patch_dir/drc.rpt]
if {$violations > 0} {
  error "patch: $violations markers left after detailed routing, see $patch_dir/drc.rpt"
}
set antennas [check_antennas -report_file $patch_dir/antenna.rpt]
global_connect
check_placement -verbose -report_file_name $patch_dir/check_filled.rpt

save_stage patch
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $patch_dir/$design.v

# ==========================================================================
# Figures on extracted wires
# ==========================================================================

extract_parasitics -ext_model_file $rcx_rules
write_spef $patch_dir/$design.spef
read_spef $patch_dir/$design.spef
report_clock_figures $patch_dir
report_slice_clocks $patch_dir
set stream [open $patch_dir/before.txt w]
foreach {key value} $before {
  puts $stream [format "%-24s %s" $key $value]
}
close $stream
report_stage patch [concat [corner_figures] [placed_figures] \
  [list antennas $antennas router_violations $violations rerouted_nets $rerouted \
     spare_cells [llength $spare_cells] spare_clusters [llength $centres] edge_nets [dict size $near]]]
