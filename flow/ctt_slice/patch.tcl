# --------------------------------------------------------------------------
# patch.tcl
# Functional ECO and spare cells on the routed slice
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/eco/patch.tcl
source $flow_dir/eco/metal.tcl

read_corner_libraries
load_stage final
eco_cut_resistance
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set_flow_dont_use
unset_dont_use $hold_cells
set patch_dir [stage_dir patch]

# Extracted wires of the 1.1 layout
extract_parasitics -ext_model_file $rcx_rules
write_spef $patch_dir/before.spef
read_spef $patch_dir/before.spef
set before [corner_figures]
file mkdir $patch_dir/before
report_clock_figures $patch_dir/before
report_timing_files $patch_dir before_

# ==========================================================================
# Clock feed
# ==========================================================================

# The 1.1 tree's feed of clkbuf_leaf_91 read 59.9 ps at sign-off, and the
# new registers load its leaves: nets over 57 ps on the flow's extraction
# get a second driver for their far loads. Routed and extracted first, so
# that the patch's repair sees the tree as it will stand.
remove_fillers
set snapshot [eco_snapshot]
set round_start $snapshot
global_route -start_incremental
set slew_aim 57
set clones [eco_clone_slow_clock_drivers $slew_aim]
eco_legalize $round_start
set rerouted [eco_route_round $round_start $patch_dir clock $rcx_rules ""]

# ==========================================================================
# Patch
# ==========================================================================

set round_start [eco_snapshot]
global_route -start_incremental
lassign [eco_apply_patch $::env(PNR_PATCH)] registers left
set removed [eco_sweep $left $patch_dir/removed.txt]
set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    lappend new_cells [$inst getName]
  }
}
eco_seed_places $new_cells

# ==========================================================================
# Spare cells
# ==========================================================================

# One cluster of twelve cells on each point of a grid over the core that
# falls outside the register files. The mix follows the patch's own cells:
# a quarter inverters, a third AOI and OAI gates, a sixth NAND and NOR
# gates, and one each of XOR, buffer and flop.
set spare_masters {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L
  NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
  AOI22xp5_ASAP7_75t_L AOI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L
  XOR2xp5_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
}
set spare_tie     TIELOx1_ASAP7_75t_L
set spare_columns 6
set spare_rows    6

set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set spare_area [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
                     [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
set spare_keep 1.5
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend banks [list [expr {[$box xMin] / $dbu - $spare_keep}] [expr {[$box yMin] / $dbu - $spare_keep}] \
                        [expr {[$box xMax] / $dbu + $spare_keep}] [expr {[$box yMax] / $dbu + $spare_keep}]]
  }
}
set spare_cells [eco_place_spares \
  [eco_spare_centres [list $spare_area] $spare_columns $spare_rows $banks] $spare_masters $spare_tie]

eco_keep_spares $spare_cells

# ==========================================================================
# Legal places, clock and chain
# ==========================================================================

# New cells go to free sites before the clock and chain are chosen, since
# the legaliser may move them some way off their seed
eco_legalize $round_start

# New registers on the ungated core tree, eight at most on one leaf, with
# the nearest scan enable, and on one chain
set clock_leaf_share 8
eco_hook_registers $registers clk_core $clock_leaf_share
lassign [eco_chain_registers $registers clk_core $scan_column] chain_next chain_order
eco_write_chains $build_dir/place/scan_chains.txt $patch_dir/scan_chains.txt [$chain_next getName] $chain_order

# ==========================================================================
# Repair
# ==========================================================================

repair_design
repair_setup_scan_off $scan_control_ports $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 {*}[env_or PNR_HOLD_ARGS ""]
eco_legalize $round_start
incr rerouted [eco_route_round $round_start $patch_dir patch $rcx_rules ""]

# ==========================================================================
# Hold on extracted wires, fill
# ==========================================================================

# The patch's repair sees estimates on its own nets; a last round pads the
# ends that miss the margin on the extracted layout
set round_start [eco_snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 {*}[env_or PNR_HOLD_ARGS ""]
eco_legalize $round_start
check_placement -verbose -report_file_name $patch_dir/check_placement.rpt
incr rerouted [eco_route_round $round_start $patch_dir hold $rcx_rules $filler_masters]
set violations 0
foreach round {clock patch hold} {
  incr violations [metal_router_markers $patch_dir/drc_$round.rpt]
}
set antennas [check_antennas -report_file $patch_dir/antenna.rpt]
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
set stream [open $patch_dir/before.txt w]
foreach {key value} $before {
  puts $stream [format "%-24s %s" $key $value]
}
close $stream
report_stage patch [concat [corner_figures] [placed_figures] \
  [list antennas $antennas router_violations $violations rerouted_nets $rerouted \
     patch_registers [llength $registers] patch_removed [llength $removed] \
     spare_cells [llength $spare_cells] clock_clones [llength $clones] chain_insert [$chain_next getName]]]
