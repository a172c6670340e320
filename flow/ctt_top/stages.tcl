# --------------------------------------------------------------------------
# stages.tcl
# Settings of the top stages from the clock tree on
# --------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/clock_tree.tcl

# ==========================================================================
# Clock tree
# ==========================================================================

set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_buffers        {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_buffer BUFx8_ASAP7_75t_L

# Longest clock wire between two cells of the tree, in um
set clock_wire_limit 60

# The trunk runs 285 um each way from the pins to the strips, so clock nets
# keep off thin M4, whose resistance the estimate on M5 does not see
set clock_layers M5-M7

# Repair margins in ps. Hold keeps some for the step from estimated to
# extracted wires.
set setup_margin 10
set hold_margin  6

# The memories ask 50 ps of hold at every pin, which cost over 7,000 hold
# buffers in the channel west of the wheel banks when they were clocked
# with their registers. Their clock is taken this many tree levels above
# the leaf that attach_macro_clocks finds, so that it comes earlier.
set memory_clock_levels 4

# Hold repair may use the delay cells, which the flow's list of cells kept
# out of synthesis bars
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ==========================================================================
# Routing
# ==========================================================================

# Global-route adjustments by layer: M2 carries most cell pins, and a flat
# 0.15 left a hundred M2 spacing markers in the west strip that detailed
# routing did not clear
set route_adjust   {M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.0 M7 0.15}

# M6 over the slices has only the reserved tracks, one in three, and a cut
# there left 2 of the 3 in a gcell and sent bus nets round the margins; the
# cut applies over the strips only
set strip_m6_adjust 0.15

# Keep-out strips on M5 over the memories' pin columns, and their margin in um
set pin_column_layer  M5
set pin_column_margin 0.04

# Keep-outs over the slices on the layers that the top leaves to them, and
# their distance from the slice's edges in um
set slice_keepout_layers {M1 M2 M3 M4 M5}
set slice_keepout_inset  0.5

# The west and east pins are on M4: on the other layers the keep-outs run
# to those edges, so that the pins are reached along M4 from outside the
# slice and no via stands over the dense pin columns (about 1,300 markers
# on M5 and M6 with all keep-outs stopping short, 800 on M3 and M4 with
# only M5 running to the edges)
set slice_keepout_edge_layers {M1 M2 M3 M5}
set filler_masters {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
set rcx_rules      $platform_dir/rcx_patterns.rules

# ==========================================================================
# ECO
# ==========================================================================

set eco_setup_margin 10

# On extracted wires the routed top holds 7.2 ps of hold at the fast
# corner; a margin of 8 ps asked 3,800 buffers of the ECO for 239 endpoints
# between 7.2 and 8 ps, and its route then did not converge. Sign-off read
# hold within 1 ps of the flow's figure on the last layout.
set eco_hold_margin  5

# Up to this many endpoints short of the hold margin get a delay cell each
set eco_hold_pins 20
set eco_hold_cell HB1xp67_ASAP7_75t_L

# Share of each slew limit in percent kept in hand for sign-off's own
# extraction
set eco_slew_margin  10

# Buffers that drive a pin over the slew limit on extracted wires become
# this cell; the routes round the channel west of the wheel banks run to
# six times the distance, which repair does not cut once routed
set eco_strong_buffer BUFx12f_ASAP7_75t_L

# The constraints' limit on data slew in ps
set data_slew_limit 200

# Rounds of slew repair on the ECO's own routes
set eco_slew_rounds 3

# Register clock pins whose slew at the slow corner passes this many ps get
# a buffer of their own beside the pin, which keeps them under the 60 ps
# limit of every corner on sign-off's extraction. The tree's own pins are
# left to the clock stage: stronger tree drivers in the ECO (53 nets over
# 55 ps) moved the gated branches of the west strip by up to 65 ps and
# left 18 ps of hold misses on the scan paths there.
set eco_clock_slew   55
set eco_clock_buffer BUFx4f_ASAP7_75t_L

# Tree buffers whose net has a pin over the limit itself on the flow's
# extraction, which on a fresh clone's route were 6 pins on 4 nets, become
# the strong buffer; hold repair follows in the same ECO
set eco_tree_slew 60

# ==========================================================================
# Procedures
# ==========================================================================

# Settings of the place-and-route tool that the constraints and these
# scripts do not name, from the make rules (PNR_TOOL_HOOKS)
proc source_tool_hooks {} {
  foreach hook [env_or PNR_TOOL_HOOKS ""] {
    uplevel #0 [list source $hook]
  }
}

# Feed each memory clock buffer from the net the given number of buffer
# levels further up the tree
proc raise_memory_clocks {levels} {
  set block [ord::get_db_block]
  set raised 0
  foreach inst [$block getInsts] {
    if {![string match macro_clock_*_buffer [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    for {set level 0} {$level < $levels} {incr level} {
      set driver [net_driver [$input getNet]]
      if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
        break
      }
      set source [$driver getInst]
      if {![regexp {^(BUF|CKBUF)} [[$source getMaster] getName]]} {
        break
      }
      set feed [[$source findITerm A] getNet]
      $input disconnect
      $input connect $feed
      incr raised
    }
  }
  puts "clock: memory clocks raised by $raised tree levels in all"
}

# Keep-out strips over each memory pin column, as the slice has them over
# its register files; the slices' own pins stay open
proc block_memory_pin_columns {layer_name margin} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pad [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_masters} {
      continue
    }
    set columns {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      dict set columns [$box xMin],[$box xMax] 1
    }
    set inst_box [$inst getBBox]
    foreach column [dict keys $columns] {
      lassign [split $column ,] x_low x_high
      odb::dbObstruction_create $block $layer [expr {$x_low - $pad}] [$inst_box yMin] \
        [expr {$x_high + $pad}] [$inst_box yMax]
      incr count
    }
  }
  puts "route: $count $layer_name keep-outs over memory pin columns"
}

# A clock pin at the end of a long leaf wire, as routing round a crowded
# channel leaves some, gets a buffer beside it
proc buffer_slow_clock_pins {limit buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell $buffer_master -load_pins [list $pin] -location $location \
      -buffer_name clock_pin_buffer_$count -net_name clock_pin_net_$count
    incr count
  }
  puts "eco: $count clock pins over $limit ps buffered"
}

proc upsize_slow_drivers {limit margin master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set bound [expr {$limit * (1 - $margin / 100.0)}]
  set drivers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $bound} {
        dict set drivers [$inst getName] $inst
        break
      }
    }
  }
  dict for {name inst} $drivers {
    $inst swapMaster $master
  }
  puts "eco: [dict size $drivers] buffers before slow pins made $master_name"
}

# Input pins whose slew passes the limit less the margin
proc slew_violators {limit margin} {
  set bound [expr {$limit * (1 - $margin / 100.0)}]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $bound} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The slow pins of a net get a strong buffer of their own beside the
# driver, which then sees one input in place of the long branch
proc buffer_slow_loads {iterms master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_net {}
  foreach iterm $iterms {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set count 0
  dict for {net_name loads} $by_net {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$net isDoNotTouch]} {
      continue
    }
    set box [$driver getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                       [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $master_name -load_pins $pins -location $location \
      -buffer_name slow_load_buffer_$count -net_name slow_load_net_$count
    incr count
  }
  puts "eco: $count nets with slow pins split by a buffer beside the driver"
}

proc block_slice_layers {layers inset edge_layers} {
  set block [ord::get_db_block]
  set pad [expr {round($inset * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} {
      continue
    }
    set box [$inst getBBox]
    foreach layer $layers {
      set side [expr {$layer in $edge_layers ? 0 : $pad}]
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {[$box xMin] + $side}] [expr {[$box yMin] + $pad}] \
        [expr {[$box xMax] - $side}] [expr {[$box yMax] - $pad}]
      incr count
    }
  }
  puts "route: $count keep-outs over the slices on $layers"
}

# ==========================================================================
# Figures
# ==========================================================================

# Arrival at each slice clock pin, early and late, beside the mean arrival
# at the top's registers; the slice adds its own insertion delay from its view
proc report_slice_clocks {dir} {
  set stream [open $dir/slice_clocks.txt w]
  foreach clock {clk_core clk_ring} {
    foreach line [clock_arrival_spread $clock] {
      puts $stream [format "%-10s %-6s registers %6d mean %7.1f ps" {*}[lrange $line 0 3]]
    }
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      foreach pin [get_pins u_slice*/$clock] {
        with_output_to_variable text {report_arrival -scene $scene -digits 1 $pin}
        puts $stream "$scene [get_full_name $pin]"
        puts $stream [string trim $text]
      }
    }
  }
  close $stream
}
