# --------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching and legal placement of the slice
# --------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_libraries_liberty SS
load_stage floorplan
read_sdc $sdc_file
source $flow_dir/common/rc.tcl
set_flow_dont_use

# First placement, for the chain order
global_placement -timing_driven -density $place_density

# Scan chains by location
set place_dir [stage_dir place]
scan_stitch_chains $scan_domains {scan_in[%d]} {scan_out[%d]} $scan_column \
  $place_dir/scan_chains.txt

# Placement with the chains, then repair and legalize
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose -report_file_name $place_dir/check_placement.rpt

# Congestion as the router will see it
set routable [check_routability -allow_congestion -report_file $place_dir/congestion.rpt]

estimate_parasitics -placement
report_stage place [list routable $routable]
save_stage place
write_verilog -remove_cells [list $tap_master] $place_dir/$design.v
