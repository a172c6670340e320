# --------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching and legal placement of the slice
# --------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/spares.tcl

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

# Placement with the chains, then repair
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# ==========================================================================
# Spare cells
# ==========================================================================

# One cluster of twelve cells on each point of a 6 by 6 grid over the core
# that falls outside the register files: a quarter inverters, a third AOI
# and OAI gates, a sixth NAND and NOR gates, and one each of XOR, buffer
# and scan flop. The scan flop can join a chain by wires alone. Legal
# placement puts them on rows beside their point.
set spare_masters {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L
  NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
  AOI22xp5_ASAP7_75t_L AOI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L
  XOR2xp5_ASAP7_75t_L BUFx2_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set spare_tie     TIELOx1_ASAP7_75t_L
set spare_columns 6
set spare_rows    6
set spare_keep    1.5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set spare_area [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                     [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend banks [list [expr {[$box xMin] / double($dbu) - $spare_keep}] [expr {[$box yMin] / double($dbu) - $spare_keep}] \
                        [expr {[$box xMax] / double($dbu) + $spare_keep}] [expr {[$box yMax] / double($dbu) + $spare_keep}]]
  }
}
set spare_cells [eco_place_spares \
  [eco_spare_centres [list $spare_area] $spare_columns $spare_rows $banks] $spare_masters $spare_tie]
eco_keep_spares $spare_cells
global_connect

# Legal placement
detailed_placement
improve_placement
check_placement -verbose -report_file_name $place_dir/check_placement.rpt

# Congestion as the router will see it
set routable [check_routability -allow_congestion -report_file $place_dir/congestion.rpt]

estimate_parasitics -placement
report_stage place [list routable $routable]
save_stage place
write_verilog -remove_cells [list $tap_master] $place_dir/$design.v
