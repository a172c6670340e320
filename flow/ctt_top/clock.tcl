# --------------------------------------------------------------------------
# clock.tcl
# Clock trees and timing repair of the top
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl
source $flow_dir/common/ports.tcl

read_corner_libraries
load_stage place
read_sdc $sdc_file
source $flow_dir/common/rc.tcl
set_flow_dont_use
unset_dont_use $hold_cells
set clock_dir [stage_dir clock]
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# The memories come off the clock nets first, so that the tree builder does
# not give them a macro tree of their own, clocked well ahead of their
# registers. The slices stay on: their clock pins are sinks whose insertion
# delay comes from their timing views.
set memory_pins {}
foreach pin [macro_clock_pins $clock_ports] {
  set master [[[[ord::get_db_block] findInst [lindex $pin 0]] getMaster] getName]
  if {$master in $macro_masters} {
    lappend memory_pins $pin
  }
}
detach_macro_clocks $memory_pins

# Options of the tree builder come from the make rules (PNR_CTS_ARGS)
set cts_args [env_or PNR_CTS_ARGS ""]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -distance_between_buffers $clock_wire_limit {*}$cts_args

attach_macro_clocks $memory_pins $macro_clock_buffer
raise_memory_clocks $memory_clock_levels

# The raised memory clocks and the trunk span up to 235 um, over which the
# wire alone slows the edge past the limit: long clock wires get repeaters
repair_clock_nets -max_wire_length $clock_wire_limit
move_cells_off_slices
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $clock_dir/skew_tree.rpt

# --------------------------------------------------------------------------
# Repair behind the tree
# --------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# Inputs that still meet logic straight from the pin, and outputs that a
# slice drives, get their port buffer here, so that the route lays their
# wires with the rest. Added by the ECO, 215 of them in the west strip left
# its incremental route about 2,000 markers; added at placement, ahead of
# repair, 229 of them and their hold cells filled the west strip, and the
# route left 1,838 markers there.
buffer_input_ports $port_buffer $clock_ports
buffer_block_outputs $port_buffer
move_cells_off_slices
detailed_placement
check_placement -verbose -report_file_name $clock_dir/check_placement.rpt

# Read once more on the legal placement, for the figures
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures $clock_dir
report_slice_clocks $clock_dir
report_stage clock [concat [corner_figures] [placed_figures]]
save_stage clock
