# --------------------------------------------------------------------------
# floorplan.tcl
# Outline, banks, pins, taps, grid and scan flops of the slice
# --------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_libraries_lef
read_libraries_liberty SS
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $flow_dir/common/rc.tcl
set_flow_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Outline from the synthesized area
# --------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  }
}
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width  [expr {double([$bank_master_db getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_db getHeight]) / $dbu}]
set macro_area  [expr {[llength $banks] * $bank_width * $bank_height}]
set cell_area   [scan_cell_area]

# Width on the placement step of the top, height in rows for the aimed
# utilization, core one margin inside
set side       [expr {sqrt($cell_area / $utilization + $macro_area)}]
set die_width  [expr {round(($side + 2 * $core_margin) / $die_step_x) * $die_step_x}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_rows  [expr {round(($cell_area / $utilization + $macro_area) / $core_width / $row_height)}]
if {[info exists die_steps]} {
  set die_width  [expr {$die_steps * $die_step_x}]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_rows  $die_rows
}
set die_height [expr {$core_rows * $row_height + 2 * $core_margin}]
set core_box   [list $core_margin $core_margin \
                  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_area [expr {$core_width * ($die_height - 2 * $core_margin)}]
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f %%" \
        $die_width $die_height $cell_area $macro_area \
        [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# --------------------------------------------------------------------------
# Banks
# --------------------------------------------------------------------------

# Group the banks by name in data-flow order and by number within a group
set bank_rows {}
foreach group $bank_groups {
  set members {}
  foreach inst $banks {
    if {[regexp [format {%s_bank\W*(\d+)} $group] [$inst getName] -> number]} {
      lappend members [list $number $inst]
    }
  }
  if {[llength $members] != 4} {
    error "expected four $group banks, found [llength $members]"
  }
  lappend bank_rows [lsort -integer -index 0 $members]
}

# Pairs along x from west to east: banks 0 and 1 of a group on the south
# row, 2 and 3 on the north row. A pair turns its pins into the shared
# channel and the read-data end of its pins to the centre band. Rows are
# put on the M4 track grid, so that the flipped banks' pins lie on tracks.
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width  [expr {[llength $bank_groups] * $pair_width}]
set west_edge  [expr {$core_margin + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
set south_y    [expr {ceil($core_margin / $pin_track_pitch) * $pin_track_pitch}]
set north_y    [expr {floor(($die_height - $core_margin - $bank_height) / $pin_track_pitch) * $pin_track_pitch}]
set orient(south,0) R180
set orient(south,1) MX
set orient(north,0) MY
set orient(north,1) R0

set pair 0
foreach members $bank_rows {
  set pair_x [expr {$west_edge + $pair * $pair_width}]
  foreach member $members {
    lassign $member number inst
    set row  [expr {$number < 2 ? "south" : "north"}]
    set side [expr {$number % 2}]
    set x    [expr {$pair_x + $side * ($bank_width + $bank_channel)}]
    set y    [expr {$row eq "south" ? $south_y : $north_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orient($row,$side)
    $inst setPlacementStatus FIRM
  }
  incr pair
}

# Keep-outs around the banks
lassign $macro_halo halo_x halo_y
foreach inst $banks {
  set halo [expr {round($halo_x * $dbu)}]
  odb::dbBox_create $inst $halo [expr {round($halo_y * $dbu)}] $halo [expr {round($halo_y * $dbu)}]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set west_ports {
  net_in_valid net_in_data* net_in_slot* host_in_valid host_in_data*
  net_credit host_credit rsp_valid rsp_host rsp_data*
  net_rsp_credit host_rsp_credit ring_in_data* ring_in_frame
}
set east_ports {
  ring_out_data* ring_out_frame res_slot_valid res_slot* res_slot_state*
  res_abort_valid res_abort_data* res_arm_valid res_arm_release res_arm_context* res_arm_slot*
  res_timeout_done timeout_valid timeout_context* timeout_slot* arm_slot*
}
set south_ports {
  rst_core_n rst_ring_n rst_core_ring_n rst_ring_core_n slice_id*
  scan_en scan_mode scan_in* scan_out*
}

set pin_margin 2.0
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports $west_ports] \
  -region left:$pin_margin-[expr {$die_height - $pin_margin}]
set_io_pin_constraint -pin_names [get_ports $east_ports] \
  -region right:$pin_margin-[expr {$die_height - $pin_margin}]
set_io_pin_constraint -pin_names [get_ports $south_ports] \
  -region bottom:[expr {$middle - 15}]-[expr {$middle + 15}]

# Clocks sit in the middle of the south edge, in the mouth of the middle
# pair's channel
place_pin -pin_name clk_core -layer $pin_layer_v -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name clk_ring -layer $pin_layer_v -location [list [expr {$middle + 1.0}] 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance $pin_margin

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $halo_x -halo_width_y $halo_y

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 \
  -pitch $strap_m5_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

# M6 straps take single tracks beside a reserved one, VDD below VSS, and
# are the block's supply pins. pdngen makes no cut between a wide M5 strap
# and a minimum-width M6 strap, so the straps and their vias are drawn here.
set tech        [ord::get_db_tech]
set layer_m5    [$tech findLayer M5]
set layer_m6    [$tech findLayer $reserved_layer]
set via_m5_m6   [$tech findVia VIA56]
set group_pitch [expr {$reserved_every * $track_pitch_m6}]
set half_width  [expr {round($track_pitch_m6 * $dbu / 4)}]
set strap_low   [expr {round($core_margin * $dbu)}]
set strap_high  [expr {round(($die_width - $core_margin) * $dbu)}]
set y_limit     [expr {round(($die_height - $core_margin) * $dbu)}]

foreach {net_name track} {VDD 1 VSS 2} {
  set net    [$block findNet $net_name]
  set swire  [lindex [$net getSWires] 0]
  set bterm  [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set straps_m5 {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $layer_m5} {
      lappend straps_m5 $box
    }
  }
  for {set group 0} {1} {incr group $strap_m6_every} {
    set center [expr {round(($track_offset_m6 + $group * $group_pitch + $track * $track_pitch_m6) * $dbu)}]
    if {$center + $half_width > $y_limit} {
      break
    }
    if {$center - $half_width < $strap_low} {
      continue
    }
    odb::dbSBox_create $swire $layer_m6 $strap_low [expr {$center - $half_width}] \
      $strap_high [expr {$center + $half_width}] STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer_m6 $strap_low [expr {$center - $half_width}] \
      $strap_high [expr {$center + $half_width}]
    $pin setPlacementStatus FIRM
    foreach box $straps_m5 {
      if {[$box yMin] <= $center - $half_width && [$box yMax] >= $center + $half_width} {
        odb::dbSBox_create $swire $via_m5_m6 [expr {([$box xMin] + [$box xMax]) / 2}] $center STRIPE
      }
    }
  }
}

# The top's tracks, closed to the slice's own wires
for {set y $track_offset_m6} {$y < $die_height} {set y [expr {$y + $group_pitch}]} {
  set center [expr {round($y * $dbu)}]
  odb::dbObstruction_create $block $layer_m6 0 [expr {$center - $half_width}] \
    [expr {round($die_width * $dbu)}] [expr {$center + $half_width}]
}

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

scan_swap_flops $scan_enable_port
global_connect

report_stage floorplan
save_stage floorplan
