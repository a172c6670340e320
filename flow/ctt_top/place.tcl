# --------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching and legal placement of the top
# --------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_libraries_liberty SS
load_stage floorplan
read_sdc $sdc_file
source $flow_dir/common/rc.tcl
set_flow_dont_use

# First placement, for the chain order, with each unit held in its strip.
# Cells of no strip find room only outside the strips, so the placer adds
# no repair buffers while the strips hold.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Scan chains by location
set place_dir [stage_dir place]
scan_stitch_chains $scan_domains {scan_in[%d]} {scan_out[%d]} $scan_column \
  $place_dir/scan_chains.txt

global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0

# Repair buffers may stand anywhere, the channels and margins included
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
cut_buses_at_channels $over_slice_pins $bus_repeater
estimate_parasitics -placement
repair_design
move_cells_off_slices
detailed_placement

# The held strips kept the placer from its own sizing and buffering, so
# setup repair takes their place here; the paths before it are kept for
# the logic designers
estimate_parasitics -placement
report_timing_files $place_dir before_repair_
repair_timing -setup
move_cells_off_slices
detailed_placement
improve_placement
check_placement -verbose -report_file_name $place_dir/check_placement.rpt

# Congestion as the router will see it
set routable [check_routability -allow_congestion -report_file $place_dir/congestion.rpt]

estimate_parasitics -placement
report_stage place [list routable $routable]
save_stage place
write_verilog -remove_cells [list $tap_master] $place_dir/$design.v
