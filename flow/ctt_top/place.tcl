# --------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching and legal placement of the top
# --------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/spares.tcl

read_libraries_liberty SS
load_stage floorplan
read_sdc $sdc_file
source $flow_dir/common/rc.tcl
set_flow_dont_use

# First placement, for the chain order, with each unit held in its strip.
# Cells of no strip find room only outside the strips, so the placer adds
# no repair buffers while the strips hold.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# The slices' reset registers stand beside their slice's reset pins, one
# per reset and slice (datasheet section 2.3), and are held there while the
# rest of the placement settles. Left to the placer, the register for slice
# 3 stood 170 um west of its pins, between the reset's source and the slice,
# and the reset reached slice 3 up to 311.2 ps after the slice's mean clock
# in flat timing of the 9b8830f layouts (budget 300). Held in a field of
# their own through the whole global placement, as tried before, they met
# the budget but changed the placement around them, and its route ended
# with 3,459 markers; here only these sixteen cells move, after the first
# placement. (The wheel banks' wider pin-side halo, setup.tcl, is what
# let this placement route clean.)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_step [expr {round($row_height * $dbu)}]
set held {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne $slice_master || ![regexp {(\d+)$} [$slice getName] -> index]} {
    continue
  }
  set slice_bottom [[$slice getBBox] yMin]
  foreach inst [$block getInsts] {
    if {![string match $free_pattern [$inst getName]]
        || ![regexp "^u_reset_dist\\.slice_(rst_\\w+)\\\[$index\\\]" [string map {\\ ""} [$inst getName]] -> pin]} {
      continue
    }
    set box [[$slice findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set y [expr {$slice_bottom - 2 * $row_step}]
    $inst setLocation $x [expr {$y - $y % $row_step}]
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
if {[llength $held] != 16} {
  error "place: [llength $held] slice reset registers found, 16 expected"
}
puts "place: [llength $held] slice reset registers put below their slice's reset pins"

# Scan chains by location
set place_dir [stage_dir place]
scan_stitch_chains $scan_domains {scan_in[%d]} {scan_out[%d]} $scan_column \
  $place_dir/scan_chains.txt

global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Repair buffers may stand anywhere, the channels and margins included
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

# ==========================================================================
# Spare cells
# ==========================================================================

# The slice's cluster of twelve, with its scan flop, on a grid over each
# strip, off the memories. At a pitch of 12 um, as in the slice, the strips took 87
# clusters, 3% of the top's cells; at 17 um they take about 1.5%.
set spare_masters {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L
  NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
  AOI22xp5_ASAP7_75t_L AOI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L
  XOR2xp5_ASAP7_75t_L BUFx2_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set spare_tie   TIELOx1_ASAP7_75t_L
set spare_pitch 17.0
set spare_keep  1.5

set dbu  [$block getDbUnitsPerMicron]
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
global_connect

detailed_placement

# The held strips kept the placer from its own sizing and buffering, so
# setup repair takes their place here; the paths before it are kept for
# the logic designers
estimate_parasitics -placement
report_timing_files $place_dir before_repair_
repair_setup_scan_off $scan_control_ports 0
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
