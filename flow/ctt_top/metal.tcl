# --------------------------------------------------------------------------
# metal.tcl
# Rewired slice views on the routed top
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/eco/patch.tcl
source $flow_dir/eco/metal.tcl
source $flow_dir/ctt_top/slice_edges.tcl

# The routed top of 1.2 with the rewired slice's abstract, whose pins are
# those of 1.2
read_libraries_lef
read_def $build_dir/patch/$design.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
read_corner_libraries
eco_cut_resistance
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set metal_dir [stage_dir metal]

# ==========================================================================
# Slice edges
# ==========================================================================

# The top's nets were routed against the 1.2 slice's M5 and M6 shapes at
# its edges. The slice change keeps the top's layers only while those
# shapes stay as they were; a change there would need top nets routed
# again, which this stage refuses.
set slice_dir [env_or PNR_SLICE_LAYOUTS $root_dir/build/ctt_slice]
set edge_band 200
set slice_height [[[ord::get_db] findMaster $slice_master] getHeight]
foreach stage {patch metal} {
  set edges($stage) {}
  foreach shape [def_upper_shapes $slice_dir/$stage/ctt_slice.def] {
    lassign $shape net layer x0 y0 x1 y1
    if {$y0 < $edge_band || $y1 > $slice_height - $edge_band} {
      lappend edges($stage) [list $layer $x0 $y0 $x1 $y1]
    }
  }
}
set edges_after $edges(metal)
if {[lsort $edges(patch)] ne [lsort $edges(metal)]} {
  error "metal: the rewired slice changes its edge shapes on M5 or M6"
}
puts "metal: [llength $edges_after] edge shapes of the slice, as in 1.2"

save_stage metal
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
report_slice_clocks $metal_dir
report_stage metal [concat [corner_figures] [placed_figures] [list edge_shapes [llength $edges_after]]]
