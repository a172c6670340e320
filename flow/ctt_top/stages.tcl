# --------------------------------------------------------------------------
# stages.tcl
# Settings of the top stages from the clock tree on
# --------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/supply_landings.tcl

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
set hold_margin  3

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

# Global-route adjustments by layer: M2 carries most cell pins. A flat
# 0.15 left a hundred M2 spacing markers in the west strip when it held
# 4,000 hold buffers; without them, 0.5 on M2 and 0.3 on M3 left 48 gcell
# edges over their capacity at the slices' west edge and the wheel banks'
# pins, and these values 8.
set route_adjust   {M2 0.3 M3 0.15 M4 0.15 M5 0.15 M6 0.0 M7 0.15}

# M6 over the slices has only the reserved tracks, one in three, and a cut
# there left 2 of the 3 in a gcell and sent bus nets round the margins; the
# cut applies over the strips only
set strip_m6_adjust 0.15

# The cut stops this many um short of the slices, so that the gcells over
# a slice's west or east edge keep their whole M6 capacity. Cut up to the
# edge, all 19 gcell edges over capacity after repair lay over the west
# edge of slice 0, where the bus nets come up to their tracks.
set strip_m6_gap    1.0

# Keep-out strips on M5 over the memories' pin columns, and their margin in um
set pin_column_layer  M5
set pin_column_margin 0.04

# M3 landings of the supply's via stacks, and the margin that the router's
# 18 nm spacing must add to reach the kit's 25 nm tip-to-side rule
set landing_layer  M3
set landing_margin 0.007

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

# Hold margin of the top's outputs and inputs. Flat timing read the egress
# outputs up to 4.1 ps short of hold at the fast corner where the top's own
# timing passed them.
set eco_port_hold_margin 16

# Share of each slew limit in percent kept in hand for sign-off's own
# extraction
set eco_slew_margin  10

# Buffers that drive a pin over the slew limit on extracted wires become
# this cell; the routes round the channel west of the wheel banks run to
# six times the distance, which repair does not cut once routed
set eco_strong_buffer BUFx12f_ASAP7_75t_L

# The constraints' limit on data slew in ps
set data_slew_limit 200

# Rounds of slew repair on the ECO's own routes; the route of the last
# round is extracted and checked once more, and what is left is reported
set eco_slew_rounds 5

# Register clock pins whose slew at the slow corner passes this many ps get
# a buffer of their own beside the pin, which keeps them under the 60 ps
# limit of every corner on sign-off's extraction. The tree's own pins are
# left to the clock stage: stronger tree drivers in the ECO (53 nets over
# 55 ps) moved the gated branches of the west strip by up to 65 ps and
# left 18 ps of hold misses on the scan paths there.
set eco_clock_slew   55
# The clock-path slew limit of every corner (constraints/ctt_margins.sdc),
# against which the ECO reports the clock pins left over
set clock_slew_limit 60
set eco_clock_buffer BUFx4f_ASAP7_75t_L

# Tree buffers whose net has a pin over the limit itself on the flow's
# extraction, which on a fresh clone's route were 6 pins on 4 nets, become
# the strong buffer; hold repair follows in the same ECO
set eco_tree_slew 60

# Slice input budgets (datasheet section 2.3) at the four slice pins. The
# router and repair meet the slice's own timing views, which leave most
# inputs hundreds of ps inside the slice, so a fresh clone's top took one
# reset 315.2 ps to slice 3 (over 300) through weak buffers, and a scan
# input arrived 2.0 ps before the slice's clock (under 0). Pins within
# these margins of a budget, against the slice's mean insertion delay from
# its routed layout, get stronger buffers on their latest path or a delay
# cell; flat timing (make slice-budgets) is the check. The early margin is
# wider: where a top scan port feeds a slice's chain through one buffer,
# the flow's arrival counts from its own mean clock at the port registers
# and read 20 ps later than flat timing on sign-off's extraction.
set budget_sdc          $root_dir/constraints/ctt_slice.sdc
set budget_insertion    [file dirname $block_dir(ctt_slice)]/final/clock_figures.txt
set budget_rounds       3
set budget_late_margin  25
# Setup uncertainty of clk_core in the slice's constraints, for the time
# that the top's wires take after a slice output
set budget_setup_uncertainty 36
set budget_early_margin 25
# Held by case analysis in both sign-off modes, free in the flow
set budget_constant_ports {scan_en scan_mode}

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

# Centre of the driver of a net in um, an output pin or a port, or an
# empty list where the net has neither
proc net_driver_centre {net dbu} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_centre $iterm $dbu]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return {}
}

# Half way between a net's driver and a point, or the point itself where
# the net has no driver
proc half_way_from_driver {net point dbu} {
  set from [net_driver_centre $net $dbu]
  if {[llength $from] == 0} {
    return $point
  }
  return [list [expr {([lindex $from 0] + [lindex $point 0]) / 2.0}] \
               [expr {([lindex $from 1] + [lindex $point 1]) / 2.0}]]
}

# Clock-network input pins (register clock pins and the inputs of the
# tree's cells) over a slew bound
proc clock_slew_violators {limit} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 1 && [get_property $pin slew_max] > $limit} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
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

# The slow pins of a net get a strong buffer of their own half way from
# the driver to their centre, so that both the driver and the buffer see
# half the long branch. Beside the driver, as first written, the buffer
# drove the whole branch: on the fresh clone's layout of 9b8830f the last
# round split 2 such nets, and 5 pins of the reorder field then read
# 255.1 ps at the slow corner in sign-off, over the 200 ps limit.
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
    if {[llength [net_driver_centre $net $dbu]] == 0 || [$net isDoNotTouch]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [iterm_centre $iterm $dbu] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    set location [half_way_from_driver $net $centre $dbu]
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $master_name -load_pins $pins -location $location \
      -buffer_name slow_load_buffer_$count -net_name slow_load_net_$count
    incr count
  }
  puts "eco: $count nets with slow pins split by a buffer half way to them"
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

# ==========================================================================
# Slice budgets at the slice pins
# ==========================================================================

# The port budgets of the slice's constraints, by pattern: clock, max and
# min of an input, output_max and output_min of an output. The
# constraints are read in an interpreter of their own, in which every
# command but the port delays stands for nothing.
proc read_slice_budgets {sdc mode} {
  set child [interp create]
  $child eval {
    proc unknown {args} { return "" }
    proc source {args} { return "" }
    proc get_ports {patterns} { return [list ports $patterns] }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    set budgets {}
    proc port_delay {kind args} {
      global budgets
      set clock ""
      set side ""
      set value ""
      set ports ""
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
          -clock { set clock [lindex $args [incr index]] }
          -max   { set side max }
          -min   { set side min }
          -add_delay - -reference_pin - -network_latency_included - -source_latency_included {
            if {$word eq "-reference_pin"} { incr index }
          }
          default {
            if {$value eq ""} {
              set value $word
            } else {
              set ports $word
            }
          }
        }
      }
      if {[lindex $ports 0] ne "ports" || $side eq ""} {
        error "slice budgets: unread set_${kind}_delay $args"
      }
      foreach pattern [lindex $ports 1] {
        lappend budgets [list $pattern $clock [expr {$kind eq "output" ? "output_$side" : $side}] $value]
      }
    }
    proc set_input_delay {args} { port_delay input {*}$args }
    proc set_output_delay {args} { port_delay output {*}$args }
  }
  $child eval [list set ctt_mode $mode]
  set stream [open $sdc r]
  set text [read $stream]
  close $stream
  $child eval $text
  set entries [$child eval {set budgets}]
  interp delete $child
  # Later settings of a port replace earlier ones, as in the constraints
  set result [dict create]
  foreach entry $entries {
    lassign $entry pattern clock side value
    dict set result $pattern clock $clock
    dict set result $pattern $side $value
  }
  return $result
}

# Each port of the slice with its clock and budget, from the patterns, but
# for those held constant
proc slice_input_budgets {budgets constant} {
  set ports [dict create]
  foreach pin [get_pins u_slice0/*] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port in $constant} {
      continue
    }
    dict for {pattern entry} $budgets {
      set glob [string map {[ \\[ ] \\]} $pattern]
      set direction [get_property $pin direction]
      if {[string match $glob $port] && (($direction eq "input" && [dict exists $entry max] && [dict exists $entry min])
                                      || ($direction eq "output" && [dict exists $entry output_max]))} {
        dict set ports $port $entry
      }
    }
  }
  return $ports
}

# Mean clock arrival at the slice's registers, from the arrival at the
# slice's clock pin in the scene (the middle of its early and late rise) and
# the slice's own mean insertion delay from its routed layout
proc slice_reference {inst clock scene internal} {
  set command "report_arrival -scene $scene -digits 3 \[get_pins $inst/$clock\]"
  with_output_to_variable text $command
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    error "slice budgets: no rising arrival at $inst/$clock in $scene: $text"
  }
  return [expr {($early + $late) / 2.0 + [dict get $internal $clock $scene]}]
}

proc read_slice_insertion {path} {
  set internal [dict create]
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(clk_\w+)\s+(\w+)\s+\d+\s+([0-9.]+)} $line -> clock corner mean]} {
      dict set internal $clock $corner $mean
    }
  }
  close $stream
  return $internal
}

# The slice pins whose latest arrival at the slow corner lies within the
# margin of the budget, or whose earliest at the fast corner lies within the
# margin of the minimum, as {pin late|early figure limit}
proc slice_budget_misses {ports internal late_margin early_margin} {
  set misses {}
  foreach inst [lmap cell [get_cells -filter "ref_name == ctt_slice" *] {get_full_name $cell}] {
    set reference [dict create]
    foreach clock [dict keys $internal] {
      dict set reference $clock slow [slice_reference $inst $clock slow $internal]
      dict set reference $clock fast [slice_reference $inst $clock fast $internal]
    }
    dict for {port entry} $ports {
      set pin [get_pins -quiet $inst/$port]
      if {[llength $pin] != 1} {
        continue
      }
      set clock [dict get $entry clock]
      set late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
      set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
      if {abs($late) > 1e6 || abs($early) > 1e6} {
        continue
      }
      # An output's figure is the time that the top's wires take after it,
      # from the required time at the pin, late side only
      if {[get_property $pin direction] eq "output"} {
        set slack [get_property $pin slack_max]
        if {abs($slack) > 1e6} {
          continue
        }
        set clock_object [get_clocks $clock]
        set outside [expr {[get_property $clock_object period] + [dict get $reference $clock slow]
                           - $::budget_setup_uncertainty - ($late + $slack)}]
        if {$outside > [dict get $entry output_max] - $late_margin} {
          lappend misses [list $inst/$port late $outside [dict get $entry output_max]]
        }
        continue
      }
      set late [expr {$late - [dict get $reference $clock slow]}]
      set early [expr {$early - [dict get $reference $clock fast]}]
      if {$late > [dict get $entry max] - $late_margin} {
        lappend misses [list $inst/$port late $late [dict get $entry max]]
      }
      if {$early < [dict get $entry min] + $early_margin} {
        lappend misses [list $inst/$port early $early [dict get $entry min]]
      }
    }
  }
  return $misses
}

# Late pins: the buffers and inverters on the latest path into the pin
# become the strong cells of their flavour. Early pins: a delay cell
# beside the slice pin.
proc repair_slice_budgets {sdc insertion constant rounds late_margin early_margin delay_cell} {
  set ports [slice_input_budgets [read_slice_budgets $sdc func] $constant]
  set internal [read_slice_insertion $insertion]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delayed 0
  set resized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set misses [slice_budget_misses $ports $internal $late_margin $early_margin]
    puts "eco: slice budgets, round $round, [llength $misses] pins within the margins"
    foreach miss $misses {
      puts [format "eco:   %s %s %.1f ps against %s" {*}$miss]
    }
    if {[llength $misses] == 0} {
      break
    }
    foreach miss $misses {
      lassign $miss name side figure limit
      set pin [get_pins $name]
      if {$side eq "early"} {
        set iterm [$block findITerm $name]
        set box [$iterm getBBox]
        # A bus net kept from repair takes its delay cell all the same
        set net [$iterm getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
          -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
          -buffer_name budget_delay_$delayed -net_name budget_delay_net_$delayed
        $net setDoNotTouch $kept
        [$iterm getNet] setDoNotTouch $kept
        incr delayed
        continue
      }
      set path [lindex [find_timing_paths -through $pin -path_delay max -scene slow] 0]
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "output"} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $point_pin]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
          continue
        }
        set master [[$inst getMaster] getName]
        set stronger ""
        if {[regexp {^(BUFx2|BUFx3|BUFx4|HB1xp67|HB2xp67|HB3xp67|HB4xp67)_ASAP7_75t_(\w+)$} $master -> kind flavour]} {
          set stronger BUFx4f_ASAP7_75t_$flavour
        } elseif {[regexp {^(INVx1|INVx2)_ASAP7_75t_(\w+)$} $master -> kind flavour]} {
          set stronger INVx3_ASAP7_75t_$flavour
        }
        if {$stronger ne ""} {
          $inst swapMaster [[ord::get_db] findMaster $stronger]
          incr resized
        }
      }
    }
  }
  puts "eco: slice budgets, $resized cells made stronger and $delayed delay cells put at slice pins"
}
