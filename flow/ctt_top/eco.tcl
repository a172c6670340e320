# --------------------------------------------------------------------------
# eco.tcl
# Timing and limit repair on the routed top
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/ports.tcl

read_corner_libraries
load_stage route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set_flow_dont_use
unset_dont_use $hold_cells
source_tool_hooks
set eco_dir [stage_dir eco]

# Options of the extraction from the make rules, so that a route with
# markers left still gives figures and the ECO its parasitics
set extract_args [env_or PNR_EXTRACT_ARGS ""]

# The global router's layers and adjustments are settings of a session,
# not of the database: the ECO takes those of the route stage
# (route.tcl), so that its incremental global route sees the same room.
# Without them, 120 changed cells on a fresh clone's route left the
# detailed router 1,149 markers, most at places with more nets than
# tracks in the west strip and the reorder field.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
set die [[ord::get_db_block] getDieArea]
set slice_x {}
foreach inst [get_cells u_slice*] {
  set box [[[ord::get_db_block] findInst [get_full_name $inst]] getBBox]
  lappend slice_x [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]
}
set die_width  [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set_global_routing_region_adjustment [list 0 0 [tcl::mathfunc::min {*}$slice_x] $die_height] \
  -layer M6 -adjustment $strip_m6_adjust
set_global_routing_region_adjustment [list [tcl::mathfunc::max {*}$slice_x] 0 $die_width $die_height] \
  -layer M6 -adjustment $strip_m6_adjust

# A clock pin at the end of a long wire, as routing round a crowded
# channel leaves some, gets a buffer of its own half way along the wire
# from its driver. Beside the pin, as first written, the buffer's own
# input stayed at the end of the long wire: on the fresh clone's layout of
# 9b8830f one such input read 61.5 ps at the slow corner, over the 60 ps
# clock-path limit. The inputs of the tree's own cells are buffered like
# register clock pins: on the route of the first layout with the slices'
# mean insertion delay (clock.tcl), the input of a leaf buffer behind a
# reorder clock gate stood 25 um from its driver, already the strong
# buffer, and read 61.8 ps at SS. Its net, under the tree's non-default
# rule of double spacing, ran 123 um round the crowded field for 52 um
# between its pins, and each buffer put on it in turn found the same
# detour. A net under that rule is first routed again without it; only a
# net without a rule gets the buffer.
set clock_pin_buffers 0
proc buffer_slow_clock_pins {limit buffer_master} {
  global clock_pin_buffers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set freed 0
  set freed_nets [dict create]
  foreach name [clock_slew_violators $limit] {
    set pin [get_pins $name]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [lindex [split $name /] end]]
    set net [$iterm getNet]
    if {[dict exists $freed_nets [$net getName]]} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set freed_nets [$net getName] 1
      $net setNonDefaultRule NULL
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr freed
      continue
    }
    set location [half_way_from_driver [$iterm getNet] [iterm_centre $iterm $dbu] $dbu]
    insert_buffer -buffer_cell $buffer_master -load_pins [list $pin] -location $location \
      -buffer_name clock_pin_buffer_$clock_pin_buffers -net_name clock_pin_net_$clock_pin_buffers
    incr clock_pin_buffers
    incr count
  }
  puts "eco: $count clock pins over $limit ps buffered, the nets of $freed more routed again without their rule"
}

# --------------------------------------------------------------------------
# Markers left by the route
# --------------------------------------------------------------------------

# Nets that the route left with markers, most of them shorts beside the
# wheel banks' pin edge, lose their wires and are routed again first: a
# short joins two nets in the extraction, whose slacks then misled the
# repair below into a thousand hold buffers
set marked [drc_marker_nets [stage_dir route]/drc.rpt]
if {[llength $marked] > 0} {
  foreach name $marked {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: wires of [llength $marked] nets with route markers taken off"
  detailed_route -output_drc $eco_dir/drc_marked.rpt -verbose 1 {*}[env_or PNR_ROUTE_ARGS ""]
  puts "eco: [drc_marker_count $eco_dir/drc_marked.rpt] markers after routing them again"
}

# Extracted wires of the routed layout
extract_parasitics -ext_model_file $rcx_rules {*}$extract_args
write_spef $eco_dir/before.spef
read_spef $eco_dir/before.spef
set before [corner_figures]
report_timing_files $eco_dir before_

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

remove_fillers
set snapshot [eco_snapshot]

# Routes round the crowded channel east of the slices leave long wires
# behind weak buffers, which repair does not cut once routed; they are
# found on the extracted wires, ahead of the estimates of the session below
upsize_slow_drivers $data_slew_limit $eco_slew_margin $eco_strong_buffer

global_route -start_incremental
upsize_slow_clock_drivers $clock_ports $eco_tree_slew $eco_strong_buffer
buffer_slow_clock_pins $eco_clock_slew $eco_clock_buffer

# The clock stage gave each input that meets logic and each output that a slice
# drives its port buffer; a port that repair left bare since gets one here
buffer_input_ports $port_buffer $clock_ports
buffer_block_outputs $port_buffer

repair_design -slew_margin $eco_slew_margin
repair_setup_scan_off $scan_control_ports $eco_setup_margin
repair_slice_budgets $budget_sdc $budget_insertion $budget_constant_ports $budget_rounds $budget_late_margin \
  $budget_early_margin $eco_hold_cell
# Hold repair also pads every endpoint that meets hold narrowly, which on
# the routed layout put 826 buffers into the crowded east field for one
# endpoint short of the margin, and left the route 9,513 markers to mend.
# A few short endpoints get a delay cell of their own at the pin instead.
set hold_short {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $eco_hold_margin] {
  lappend hold_short [get_full_name [get_property $path endpoint]]
}
set hold_short [lsort -unique $hold_short]
if {[llength $hold_short] > $eco_hold_pins} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 {*}[env_or PNR_HOLD_ARGS ""]
} else {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach name $hold_short {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      puts "eco: hold endpoint $name is a port and keeps its slack"
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_pin_buffer_$index -net_name hold_pin_net_$index
    incr index
  }
  puts "eco: $index hold endpoints short of $eco_hold_margin ps given a delay cell"
}

# Flat timing takes the core clock's reference register among all the
# tracker's registers, whose mean arrives later at the fast corner than the
# top's own, so the top's outputs keep a larger hold margin. Each output
# short of it gets a delay cell beside its pin.
set padded 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach port [all_outputs] {
  set early [lindex [find_timing_paths -to $port -path_delay min] 0]
  if {$early eq "" || [get_property $early slack] >= $eco_port_hold_margin} {
    continue
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $eco_hold_cell -net [get_nets -of_objects $port] \
    -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
    -buffer_name port_hold_buffer_$padded -net_name port_hold_net_$padded
  incr padded
}
puts "eco: $padded outputs short of $eco_port_hold_margin ps of hold given a delay cell"

# The inputs' reference register is the one nearest the mean clock arrival
# of the top's registers. The wheel's slot tables, behind clock gates of
# their own, pull that mean ahead of the west strip's input registers at
# the fast corner, and sign-off read a host input 6.5 ps further short of
# hold than this timing. Inputs short of the outputs' margin get a delay
# cell beside their pin too.
set first_input $padded
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set early [lindex [find_timing_paths -from $port -path_delay min] 0]
  if {$early eq "" || [get_property $early slack] >= $eco_port_hold_margin} {
    continue
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $eco_hold_cell -net [get_nets -of_objects $port] \
    -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
    -buffer_name port_hold_buffer_$padded -net_name port_hold_net_$padded
  incr padded
}
puts "eco: [expr {$padded - $first_input}] inputs short of $eco_port_hold_margin ps of hold given a delay cell"

repair_design -slew_margin $eco_slew_margin

# Only new and resized cells move
set locked [eco_lock_unchanged $snapshot]
move_cells_off_slices
detailed_placement
eco_unlock $locked
check_placement -verbose -report_file_name $eco_dir/check_placement.rpt

# --------------------------------------------------------------------------
# Route the changed nets, fill again
# --------------------------------------------------------------------------

set rerouted [eco_destroy_changed_wires $snapshot]
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
filler_placement $filler_masters
global_connect
set route_args [env_or PNR_ROUTE_ARGS ""]
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1 {*}$route_args
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
global_connect
check_placement -verbose -report_file_name $eco_dir/check_filled.rpt

# --------------------------------------------------------------------------
# Further rounds on the routed ECO
# --------------------------------------------------------------------------

# The ECO's own route detours some nets again (a 27-load net of the wheel
# field reached 229 ps at two far pins), and each later route a few
# others; on the extracted wires of each route the pins over the bound are
# repaired and routed once more. Nets that a route left with markers lose
# their wires and are routed in the same round: on the first layout with
# the slice reset registers beside the slices, the fourth round left 18
# markers on nets of the wheel field, which stopped the final extraction.
# The route of the last round is extracted once more and checked: on the
# fresh clone's layout of 9b8830f the third and last round was never
# checked, and sign-off found 5 pins over the limit that it had made.
# Clock pins over the limit end a round too, and get their buffer.
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $rcx_rules {*}$extract_args
  write_spef $eco_dir/round.spef
  read_spef $eco_dir/round.spef
  set slow_pins [slew_violators $data_slew_limit $eco_slew_margin]
  set marked [drc_marker_nets $eco_dir/drc.rpt]
  set clock_over [clock_slew_violators $clock_slew_limit]
  puts "eco: round $round, [llength $slow_pins] pins over [expr {$data_slew_limit * (1 - $eco_slew_margin / 100.0)}] ps,\
    [llength $clock_over] clock pins over $clock_slew_limit ps and [llength $marked] nets with markers after the route"
  if {([llength $slow_pins] == 0 && [llength $marked] == 0 && [llength $clock_over] == 0) || $round > $eco_slew_rounds} {
    break
  }
  remove_fillers
  set snapshot [eco_snapshot]
  global_route -start_incremental
  if {[llength $slow_pins] > 0} {
    buffer_slow_loads $slow_pins $eco_strong_buffer
  }
  if {[llength $clock_over] > 0} {
    buffer_slow_clock_pins $clock_slew_limit $eco_clock_buffer
  }
  set locked [eco_lock_unchanged $snapshot]
  move_cells_off_slices
  detailed_placement
  eco_unlock $locked
  set rerouted [expr {$rerouted + [eco_destroy_changed_wires $snapshot]}]
  foreach name $marked {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental
  filler_placement $filler_masters
  global_connect
  detailed_route -output_drc $eco_dir/drc.rpt -verbose 1 {*}$route_args
  set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
  global_connect
}

# Like the route stage, the ECO must end clean by itself
set violations [drc_marker_count $eco_dir/drc.rpt]
if {$violations > 0} {
  error "eco: $violations markers left after the last round, see $eco_dir/drc.rpt"
}

save_stage eco

# --------------------------------------------------------------------------
# Figures on extracted wires
# --------------------------------------------------------------------------

# The wires of the last check above are those saved
file rename -force $eco_dir/round.spef $eco_dir/$design.spef
set slew_over_bound [llength $slow_pins]
set slew_over_limit [llength [slew_violators $data_slew_limit 0]]
set clock_over [clock_slew_violators $clock_slew_limit]
foreach name $clock_over {
  puts "eco: clock pin $name over $clock_slew_limit ps"
}
report_clock_figures $eco_dir
report_slice_clocks $eco_dir
set stream [open $eco_dir/before.txt w]
foreach {key value} $before {
  puts $stream [format "%-24s %s" $key $value]
}
close $stream
report_stage eco [concat [corner_figures] [placed_figures] \
  [list antennas $antennas router_violations $violations rerouted_nets $rerouted \
     slew_rounds $round slew_pins_over_bound $slew_over_bound slew_pins_over_limit $slew_over_limit \
     clock_pins_over_limit [llength $clock_over]]]
