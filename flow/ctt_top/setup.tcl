# --------------------------------------------------------------------------
# setup.tcl
# Settings of the top layout
# --------------------------------------------------------------------------

set design   ctt_top
set flow_dir [file normalize [file dirname [info script]]/..]
set root_dir [file dirname $flow_dir]

source $flow_dir/common/database.tcl
source $flow_dir/common/libraries.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl

set build_dir [env_or PNR_BUILD $root_dir/build/$design]
set netlist   [env_or PNR_NETLIST $root_dir/build/$design/synth/$design.v]
set sdc_file  [env_or PNR_SDC $root_dir/constraints/${design}_func.sdc]
set threads   [env_or PNR_THREADS 8]
set_thread_count $threads

# The constraints leave scan_en and scan_mode free for the layout, so that
# the enable gets a buffer tree and shift paths are timed
set ::env(CTT_SCAN_FREE) 1

# Libraries: synthesis maps to LVT and SLVT, the taps are RVT
set lef_vts              {R L SL}
set lib_vts              {L SL}
set macro_masters        {fakeram7_64x256 fakeregfile_128x64}
set block_masters        {ctt_slice}
set block_dir(ctt_slice) [env_or PNR_SLICE_VIEWS $root_dir/build/ctt_slice/views]

# Clock ports, and the buffer that each other input meeting logic and each
# output that a slice drives gets beside its pin
set clock_ports {clk_core clk_ring}
set port_buffer BUFx2_ASAP7_75t_L

# Outline: slices in one row between the strips, on a die five times as
# wide as it is high
set aspect_ratio  5.0
set utilization   0.50
# The die stays at the area limit of 64,975 um2 that the first layout set
# (418 rows), so it no longer follows the strips' cells. When the wheel's
# slot tables came in, the west strip gave 10.368 um to the east strip (the
# slices stand on a 1.728 um step) and holds its cells at 60%. With the old
# widths the tables had left global routing over half the die short of
# tracks.
set core_rows_kept  418
set west_width_kept 36.288
set core_margin   0.54
set step_x        1.728
set step_y        0.192
set row_height    0.27
set slice_master  ctt_slice
set slice_count   4
set slice_channel 10.368
set slice_margin  5.0
set west_units    {u_ingress u_ring_node u_top_regs u_reset_dist}
set east_units    {u_reorder u_timer_wheel u_egress}

# East strip: the wheel banks stand in two columns back to back, pins
# outwards, each 256-bit edge facing a field of its own logic; the reorder
# banks stand against the east edge, north and south
set wheel_master    fakeram7_64x256
set wheel_pattern   {*wheel_bank*}
set wheel_gap       29.376
set wheel_back      0.54
set reorder_master  fakeregfile_128x64
set reorder_pattern {*reorder_bank*}
set macro_halo      {1.08 0.54}
# The wheel banks' pin edges hold 520 pins, one on every M4 track, and
# their escape needs room: with 1.08 um on that side the route of a
# placement with the reset registers at the slices kept 36 M6 shorts at
# the pin edge of bank 3 and the ECO could not clear them; with 3.24 um
# the route left none. The field west of the banks holds the slot tables
# and scanners of banks 0 and 2, so it is wider and fuller than the
# channels between the slices.
set wheel_pin_halo  3.24
set channel_density 70

# Taps
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 20

# Layers: M8 and M9 carry only power
set signal_layers M2-M7
set clock_layers  M4-M7
set pin_layer_h   M4
set pin_layer_v   M5

# Grid
set strap_m5_width  0.12
set strap_m5_pitch  5.4
set strap_m6_width  0.288
set strap_m6_pitch  5.4
set strap_m7_width  0.544
set strap_m7_pitch  10.8
set strap_top_width 1.8
set strap_top_space 1.0
set strap_top_pitch 5.6

# Over the slices, whose supply pins are single-track M6 lines, M7 straps
# stand close, so that no pin runs far between two feeds
set slice_m7_width  0.288
set slice_m7_pitch  0.9

# Supply pads of the chip grid above M9: 16 um, in four rows, each over
# three straps of its net, nets alternating every four strap pitches
set pad_size       16.0
set pad_rows       {14.25 42.75 71.25 99.75}
set pad_step       4
set pad_point_step 1.6

# Scan
set scan_enable_port   scan_en
set scan_control_ports {scan_en scan_mode}
set sync_first_pattern {*sync*.first*}
set scan_domains       {clk_core 3 clk_ring 1}
set scan_column        6.0
set clock_gate_pattern ICG*
set free_pattern       u_reset_dist.slice_rst*

# Placement
set place_density 0.70

# --------------------------------------------------------------------------
# Repeaters beside the slices
# --------------------------------------------------------------------------

# Repair puts a bus repeater on the straight line of its net, over a slice,
# and legal placement then moves it to the nearest free row, often a
# margin 40 um away, which pulls the bus off the reserved M6 tracks. Before
# each legal placement such cells move sideways, at their own height, to
# the nearest channel or strip edge.
proc move_cells_off_slices {} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set slices [lsort -integer -index 0 $slices]

  # Free columns: the channels' middles and the strips' inner edges
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(1.0 * $dbu)}]
  set columns [list [expr {[lindex $slices 0 0] - $gap}] [expr {[lindex $slices end 2] + $gap}]]
  foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    lappend columns [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set middle_x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    foreach slice $slices {
      lassign $slice x0 y0 x1 y1
      if {$middle_x > $x0 && $middle_x < $x1 && $y >= $y0 && $y < $y1} {
        set best ""
        foreach column $columns {
          if {$best eq "" || abs($column - $middle_x) < abs($best - $middle_x)} {
            set best $column
          }
        }
        $inst setLocation [expr {$best - [[$inst getMaster] getWidth] / 2}] $y
        incr moved
        break
      }
    }
  }
  puts "place: $moved cells moved off the slices to the channels"
}

# Slice pins of the buses that run over the slices on the reserved M6
# tracks: network events, credits, responses, results and timeouts
set over_slice_pins {net_in_valid net_in_data* net_in_slot* net_credit host_credit
                     rsp_valid rsp_data* rsp_host net_rsp_credit host_rsp_credit
                     res_* timeout_*}
set bus_repeater    BUFx6f_ASAP7_75t_L

# Every net of those pins is cut at each channel, and at the west strip's
# edge, that lies between its driver and some of its loads, by a repeater
# there. The east strip gets none at its edge: nets cut there crossed the
# wheel banks on M6 and came down beside their pins, where the route kept
# its markers; from the last channel the router spreads them.
# A net's repeaters stand at one height, so that between two of them it
# runs straight over one slice. Repair estimates every wire with the
# average layer's resistance, nearly three times that of M6, and would
# buffer such nets again in the margins, so the repeaters, and the nets
# that reach only slice pins and repeaters, are kept from it until global
# routing gives their real wires.
proc cut_buses_at_channels {pin_patterns master_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set dbu    [$block getDbUnitsPerMicron]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      lappend slices $inst
    }
  }
  set boxes [lsort -integer -index 0 [lmap inst $slices {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax]
  }]]
  set edge [expr {round(1.0 * $dbu)}]
  set columns [list [expr {[lindex $boxes 0 0] - $edge}]]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lappend columns [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  }

  # Nets of the bus pins, with the height of their slice pins
  set nets [dict create]
  foreach inst $slices {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach pattern $pin_patterns {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          set box [$iterm getBBox]
          dict set nets [$net getName] [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
    }
  }

  # The pins of each edge stand in a band of about 35 um, which holds too
  # few reserved tracks for the nets that cross a slice there (about 180
  # over slice 0 for 177 tracks). The nets therefore take heights spread
  # evenly over the slices in the order of their pins, and their drops to
  # the pins run in the channels. Halfway between the pins' height and the
  # even spread, global routing still overflowed, and the route kept 856
  # markers against 66.
  set low     [expr {[[[lindex $slices 0] getBBox] yMin] + $edge}]
  set high    [expr {[[[lindex $slices 0] getBBox] yMax] - $edge}]
  set order   [lsort -integer -stride 2 -index 1 [dict get $nets]]
  set step    [expr {double($high - $low) / max(1, [dict size $nets])}]
  set rank    0
  set heights [dict create]
  foreach {net_name y} $order {
    dict set heights $net_name [expr {round($low + ($rank + 0.5) * $step)}]
    incr rank
  }

  set count 0
  set chains {}
  dict for {net_name y} $heights {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lappend chains $net
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row_y [expr {$y - $y % round($::row_height * $dbu)}]
    foreach direction {1 -1} {
      set ordered [lsort -integer -increasing [lmap column $columns {expr {$direction * $column}}]]
      set current $net
      foreach signed $ordered {
        set column [expr {$direction * $signed}]
        if {$direction * ($column - $driver_x) <= 0} {
          continue
        }
        set far {}
        foreach iterm [$current getITerms] {
          if {[$iterm isInputSignal]} {
            set load_box [$iterm getBBox]
            set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
            if {$direction * ($load_x - $column) > 0} {
              lappend far $iterm
            }
          }
        }
        if {[llength $far] == 0} {
          break
        }
        set name bus_repeater_$count
        set buffer [odb::dbInst_create $block $master $name]
        set next [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $current
        [$buffer findITerm Y] connect $next
        foreach iterm $far {
          $iterm disconnect
          $iterm connect $next
        }
        $buffer setLocation [expr {$column - [$master getWidth] / 2}] $row_y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        lappend chains $next
        set current $next
        incr count
      }
    }
  }

  set kept 0
  foreach net $chains {
    set own 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && ![string match bus_repeater_* [$inst getName]]} {
        set own 0
        break
      }
    }
    if {$own} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "place: $count repeaters in the channels and at the west strip on [dict size $nets] bus nets, $kept nets kept from repair"
}
