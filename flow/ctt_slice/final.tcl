# --------------------------------------------------------------------------
# final.tcl
# Hand-off database, DEF, netlist and parasitics of the slice
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl

read_corner_libraries
load_stage eco
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set final_dir [stage_dir final]

# The routing's keep-outs beside the supply's M3 landings and along the
# south edge go
release_supply_landings $landing_layer $landing_margin
release_south_track $south_via_layer $south_via_band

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
report_stage final [concat [corner_figures] [placed_figures] [list antennas $antennas]]
