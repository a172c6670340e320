# --------------------------------------------------------------------------
# floorplan.tcl
# Outline, slices, memories, pins, taps, grid and scan flops of the top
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

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# --------------------------------------------------------------------------
# Outline from the synthesized area
# --------------------------------------------------------------------------

# Cell area of each strip, with the scan twins, by the units' names
set strip_area(west) 0.0
set strip_area(east) 0.0
set skip {}
foreach inst [synchronizer_first_stages] {
  dict set skip [$inst getName] 1
}
set slices  {}
set wheels  {}
set reorder {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master getName] eq $slice_master} {
    lappend slices $inst
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[string match $wheel_pattern $name]} {
      lappend wheels $inst
    } elseif {[string match $reorder_pattern $name]} {
      lappend reorder $inst
    }
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![dict exists $skip $name]} {
    lassign [master_size $twin] width height
    set area [expr {$width * $height}]
  }
  set unit [lindex [split $name .] 0]
  set strip [expr {$unit in $east_units ? "east" : "west"}]
  set strip_area($strip) [expr {$strip_area($strip) + $area}]
}
if {[llength $slices] != $slice_count || [llength $wheels] != 4 || [llength $reorder] != 2} {
  error "expected $slice_count slices, 4 wheel and 2 reorder banks"
}

# Outline: the die is aspect_ratio times as wide as it is high. Rows are
# added until the strips at that width hold their cells at the aimed
# utilization (the east one its memories too, and no less than the
# memories' own width); the width left over is shared between the strips
# by their need, and the slices stand in the middle of the core height.
lassign [master_size $slice_master] slice_width slice_height
lassign [master_size $wheel_master] wheel_width wheel_height
lassign [master_size $reorder_master] reorder_width reorder_height
set row_width  [expr {$slice_count * $slice_width + ($slice_count - 1) * $slice_channel}]
set east_least [expr {2 * $wheel_gap + 2 * $wheel_width + $wheel_back + $reorder_width}]
set core_rows  [expr {int(ceil(($slice_height + 2 * $slice_margin) / $row_height))}]
while 1 {
  set core_height [expr {$core_rows * $row_height}]
  set die_height  [expr {$core_height + 2 * $core_margin}]
  set die_width   [expr {round($aspect_ratio * $die_height / $step_x) * $step_x}]
  set strip_room  [expr {$die_width - 2 * $core_margin - $row_width}]
  set west_need   [expr {$strip_area(west) / $utilization / $core_height}]
  set east_need   [expr {max($east_least, ($strip_area(east) / $utilization + $macro_area) / $core_height)}]
  if {$strip_room >= $west_need + $east_need + 2 * $step_x} {
    break
  }
  incr core_rows
}
set spare      [expr {$strip_room - $west_need - $east_need}]
set west_width [snap_up [expr {$west_need + $spare * $west_need / ($west_need + $east_need)}] $step_x]
if {[info exists core_rows_kept]} {
  set core_rows   $core_rows_kept
  set core_height [expr {$core_rows * $row_height}]
  set die_height  [expr {$core_height + 2 * $core_margin}]
  set die_width   [expr {round($aspect_ratio * $die_height / $step_x) * $step_x}]
  set strip_room  [expr {$die_width - 2 * $core_margin - $row_width}]
  set west_width  $west_width_kept
}
set slice_x0   [snap_up [expr {$core_margin + $west_width}] $step_x]
set slice_y    [snap_up [expr {$core_margin + ($core_height - $slice_height) / 2}] $step_y]
set slice_step [expr {$slice_width + $slice_channel}]
set east_x     [expr {$slice_x0 + $row_width}]
set east_width [expr {$die_width - $core_margin - $east_x}]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: die %.3f x %.3f um (%.3f to 1), core %d rows, west strip %.3f um (%.1f um2 of cells), east strip %.3f um (%.1f um2 of cells, %.1f um2 of memories), margins %.3f and %.3f um" \
        $die_width $die_height [expr {$die_width / $die_height}] $core_rows [expr {$slice_x0 - $core_margin}] \
        $strip_area(west) $east_width $strip_area(east) $macro_area [expr {$slice_y - $core_margin}] \
        [expr {$die_height - $core_margin - $slice_y - $slice_height}]]

# --------------------------------------------------------------------------
# Slices and memories
# --------------------------------------------------------------------------

# Slices west to east by their number, all R0
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> number
  set x [expr {$slice_x0 + $number * $slice_step}]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Wheel banks: column 0 turns its pins west, column 1 east, and the north
# bank of each column is flipped so that the address and control ends
# meet in the middle
set wheel_x(0) [expr {$east_x + $wheel_gap}]
set wheel_x(1) [expr {$wheel_x(0) + $wheel_width + $wheel_back}]
# The north and south banks of a column stand a gap apart on the row
# grid. Placed edge to edge, the placer's snap left the south bank's top
# 24 nm over the north bank's foot, and every route kept two M4 spacing
# markers there between the banks' obstructions.
set wheel_south [expr {$core_margin + floor(($core_height - 2 * $wheel_height - $wheel_back) / 2 / $row_height) * $row_height}]
set wheel_north [expr {$core_margin + ceil(($wheel_south - $core_margin + $wheel_height + $wheel_back) / $row_height) * $row_height}]
set wheel_orient(0,south) R0
set wheel_orient(0,north) MX
set wheel_orient(1,south) MY
set wheel_orient(1,north) R180
foreach inst $wheels {
  regexp {wheel_bank\W*(\d+)} [$inst getName] -> number
  set column [expr {$number % 2}]
  set row    [expr {$number < 2 ? "south" : "north"}]
  place_macro -macro_name [$inst getName] -location [list $wheel_x($column) [set wheel_$row]] \
    -orientation $wheel_orient($column,$row)
  $inst setPlacementStatus FIRM
}

# Reorder banks flush with the east core edge, pins west, south and north
set reorder_x [expr {$die_width - $core_margin - $reorder_width}]
foreach inst $reorder {
  regexp {reorder_bank\W*(\d+)} [$inst getName] -> number
  if {$number == 0} {
    set y $core_margin
    set orientation MX
  } else {
    set y [expr {$die_height - $core_margin - $reorder_height}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $reorder_x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

lassign $macro_halo halo_x halo_y
foreach inst [concat $wheels $reorder] {
  set left $halo_x
  set right $halo_x
  if {[regexp {wheel_bank\W*(\d+)} [$inst getName] -> number]} {
    if {$number % 2 == 0} {
      set left $wheel_pin_halo
    } else {
      set right $wheel_pin_halo
    }
  }
  odb::dbBox_create $inst [expr {round($left * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# The channels and the margins over the slices are for the glue between
# the slices and for repeaters, so the placer keeps them nearly empty
set margin_low  $slice_y
set margin_high [expr {$slice_y + $slice_height}]
set open_density 20
create_blockage -region [list $slice_x0 $core_margin $east_x $margin_low] -max_density $open_density
create_blockage -region [list $slice_x0 $margin_high $east_x [expr {$die_height - $core_margin}]] \
  -max_density $open_density
# The channel between slice 3 and the wheel banks carries the east pins
# of the slice, the west pins of the wheel banks and every bus into the
# east strip; the first layouts detoured two-pin nets there by six times
# their length, so it keeps room for wires
create_blockage -region [list $east_x $core_margin $wheel_x(0) [expr {$die_height - $core_margin}]] \
  -max_density $channel_density
for {set number 0} {$number < $slice_count - 1} {incr number} {
  set x [expr {$slice_x0 + $number * $slice_step + $slice_width}]
  create_blockage -region [list $x $margin_low [expr {$x + $slice_channel}] $margin_high] \
    -max_density $open_density
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Every signal pin stands where the pin order handed over to the
# neighbours puts it (the pin order document, section 2), so that a new
# layout keeps the tracker's pins. Left to the pin placer, whose order
# follows what else the floorplan holds, a layout after a new slice moved
# 284 of the 286 west pins, 159 of the 164 east pins and 4 of the 46 south
# pins.
set pin_order [env_or CTT_PIN_ORDER $root_dir/doc/pins.rst]
set stream [open $pin_order r]
set section ""
set placed 0
while {[gets $stream line] >= 0} {
  if {[regexp {^(\d)\. } $line -> number]} {
    set section $number
    continue
  }
  if {$section ne "2"} {
    continue
  }
  if {[regexp {^(\S+)\s+(in|out|inout)\s+(M\d)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$} \
         $line -> name direction layer x y width height]} {
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: pin $name of $pin_order is not a port of $design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
}
close $stream
set signal_ports 0
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0 || $placed != $signal_ports} {
  error "floorplan: $placed pins placed from $pin_order for $signal_ports signal ports, unplaced: [lrange $unplaced 0 9]"
}
puts "floorplan: $placed pins placed as $pin_order gives them"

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

# Rails, M5 and M6 in the strips, margins and channels; M7 to M9 over all
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing 0.096 -pitch $strap_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_top_width -spacing $strap_top_space -pitch $strap_top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_top_width -spacing $strap_top_space -pitch $strap_top_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The slices' supply pins are their M6 lines, met by dense M7 straps of
# their own
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid slices -layer M7 -width $slice_m7_width -spacing 0.096 -pitch $slice_m7_pitch -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# The memories' pins are M4 straps, met by the M5 straps
define_pdn_grid -name memories -macro -cells [list $wheel_master $reorder_master] -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

# The strip straps on M5 and M6 stop at the slices: pdngen runs them on
# over the slices, whose abstract covers only the wires, so obstructions
# hold them off while it works
set held {}
foreach inst $slices {
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend held [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

# Feed points for the drop analysis: under each pad, points every
# pad_point_step along each strap of the pad's net
proc m9_strap_centres {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
      }
    }
  }
  return [lsort -unique -real $centres]
}

set supply_file [open [stage_dir floorplan]/supply_points.toml w]
puts $supply_file "# Written by flow/ctt_top/floorplan.tcl: pads of $pad_size um over the M9 straps"
set pad_count 0
foreach net {VDD VSS} shift [list 0 $pad_step] {
  set centres [m9_strap_centres $net]
  set points {}
  set row 0
  foreach pad_y $pad_rows {
    for {set index 1} {$index < [llength $centres] - 1} {incr index} {
      if {($index - $shift - ($row % 2) * $pad_step) % (2 * $pad_step) != 0} {
        continue
      }
      incr pad_count
      foreach strap [lrange $centres [expr {$index - 1}] [expr {$index + 1}]] {
        for {set y [expr {$pad_y - $pad_size / 2 + $pad_point_step}]} {$y < $pad_y + $pad_size / 2 - 0.01} \
            {set y [expr {$y + $pad_point_step}]} {
          lappend points [format {["M9", %.3f, %.2f]} $strap $y]
        }
      }
    }
    incr row
  }
  puts $supply_file "sources.$net = \["
  foreach {a b c d} $points {
    puts $supply_file "  [join [lsearch -all -inline -not [list $a $b $c $d] {}] {, }],"
  }
  puts $supply_file "\]"
}
close $supply_file
puts "grid: $pad_count supply pads"

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

scan_swap_flops $scan_enable_port

# Synthesis ties the test enable of the clock gates it made low; scan_en
# must open every gate, so each one is moved onto the port
set scan_enable_net [port_net $scan_enable_port]
set gates_opened 0
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable_net
    incr gates_opened
  }
}
puts "scan: $gates_opened clock gates opened by $scan_enable_port"
global_connect

# --------------------------------------------------------------------------
# Strips
# --------------------------------------------------------------------------

# Each unit stays in its strip for the first placement; the groups are
# made after the swap, which makes the flops anew. The slices' reset
# registers join no strip, so that they are placed beside the slice pins.
set field(west) [list $core_margin $core_margin $slice_x0 [expr {$die_height - $core_margin}]]
set field(east) [list $east_x $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
foreach strip {west east} {
  set region [odb::dbRegion_create $block $strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $field($strip) {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $strip]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match $free_pattern [$inst getName]]} {
      continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit in [set ${strip}_units]} {
      $group addInst $inst
    }
  }
}

report_stage floorplan
save_stage floorplan
