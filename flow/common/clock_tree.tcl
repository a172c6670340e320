# --------------------------------------------------------------------------
# clock_tree.tcl
# Memory clock pins, tree leaves and clock figures
# --------------------------------------------------------------------------

# Macro pins on the nets of the clock ports, as {instance pin net} triples
proc macro_clock_pins {ports} {
  set block [ord::get_db_block]
  set pins {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
      }
    }
  }
  return $pins
}

# Take the macro clock pins off the clock nets, so that the tree builder
# does not put them on a tree of their own
proc detach_macro_clocks {pins} {
  set block [ord::get_db_block]
  foreach pin $pins {
    lassign $pin inst_name pin_name net_name
    [[$block findInst $inst_name] findITerm $pin_name] disconnect
  }
  puts "clock: [llength $pins] macro clock pins taken off the tree"
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]
                && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Buffers of a clock that drive registers directly, from its port through
# buffers and inverters; the nets behind clock gates are left out
proc clock_leaf_buffers {port} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set out_net [$out getNet]
          lappend queue $out_net
          foreach load [$out_net getITerms] {
            if {[is_register_clock $load]} {
              lappend leaves $inst
              break
            }
          }
        }
      }
    }
  }
  return [lsort -unique $leaves]
}

# Hang each macro clock pin on the register tree: a buffer beside the pin
# is fed from the net above the nearest leaf, so that the macro is clocked
# with the registers around it. On the leaf itself, the pins' load (25 fF
# each) would slow that leaf's registers.
proc attach_macro_clocks {pins buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $buffer_master]
  set leaves {}
  set index 0
  foreach pin $pins {
    lassign $pin inst_name pin_name net_name
    if {![dict exists $leaves $net_name]} {
      dict set leaves $net_name [clock_leaf_buffers $net_name]
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $net_name] {
      set leaf_box [$leaf getBBox]
      set distance [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x)
                          + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no register leaf of $net_name for $inst_name/$pin_name"
    }
    set feed [[$best findITerm A] getNet]

    set name macro_clock_$index
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # Beside the pin, outside the macro's halo; legalized with the rest
    set inst_box [[$iterm getInst] getBBox]
    set west [expr {abs($x - [$inst_box xMin]) < abs($x - [$inst_box xMax])}]
    set offset [expr {3 * [$block getDbUnitsPerMicron]}]
    set buffer_x [expr {$west ? [$inst_box xMin] - $offset - [$master getWidth] : [$inst_box xMax] + $offset}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "clock: [llength $pins] macro clock pins hung on the register tree"
}

# Memory clock buffers far from the driver of their feed hang at the end of
# a long branch, whose wire slows their input edge: each feed whose macro
# buffers lie farther than reach um from its driver gets a repeater for
# them, halfway between the driver and their middle, out of every macro and
# its halo
proc repeat_far_macro_clocks {buffer_master reach halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      lappend macros [list [expr {[$b xMin] / $dbu - $halo}] [expr {[$b yMin] / $dbu - $halo}] \
                           [expr {[$b xMax] / $dbu + $halo}] [expr {[$b yMax] / $dbu + $halo}]]
    }
  }
  set far {}
  foreach inst [$block getInsts] {
    if {![string match macro_clock_*_buffer [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set feed [$input getNet]
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock: feed net [$feed getName] has no driver"
    }
    lassign [iterm_centre $driver $dbu] dx dy
    lassign [iterm_centre $input $dbu] bx by
    if {abs($bx - $dx) + abs($by - $dy) > $reach} {
      dict lappend far [$feed getName] [list $input $bx $by $dx $dy]
    }
  }
  set index 0
  dict for {feed loads} $far {
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach load $loads {
      lassign $load input bx by dx dy
      set sx [expr {$sx + $bx}]
      set sy [expr {$sy + $by}]
      lappend pins [get_pins [[$input getInst] getName]/A]
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    # From halfway on toward the driver, the first point clear of the macros
    set location [list $dx $dy]
    for {set step 0} {$step <= 10} {incr step} {
      set t [expr {0.5 + 0.05 * $step}]
      set px [expr {$cx + ($dx - $cx) * $t}]
      set py [expr {$cy + ($dy - $cy) * $t}]
      set clear 1
      foreach m $macros {
        lassign $m x0 y0 x1 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set location [list $px $py]
        break
      }
    }
    set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $pins -location $location \
                  -buffer_name macro_feed_${index}_buffer -net_name macro_feed_$index]
    set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    [$block findNet [get_full_name $output]] setSigType CLOCK
    incr index
  }
  puts "clock: $index repeaters for memory clock buffers over $reach um from their feed's driver"
}

# Tree buffers whose own output or any load on their net has a slower edge
# than the limit become the given, stronger cell, on routed and extracted
# wires. The tree is walked from the clock ports through buffers, inverters
# and clock gates. On the routed wires of a fresh clone of the top, four
# memory clock buffers and two tree buffers reached 65.9 to 67.5 ps, behind
# drivers of the tree.
proc upsize_slow_clock_drivers {ports limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen {}
  set drivers {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set slow 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 1 && [get_property $pin slew_max] > $limit} {
        set slow 1
      }
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$slow && $driver ne "" && ![$driver isDoNotTouch]
        && [regexp {^BUF} [[$driver getMaster] getName]]
        && [[$driver getMaster] getWidth] < [$master getWidth]} {
      dict set drivers [$driver getName] $driver
    }
  }
  dict for {name inst} $drivers {
    $inst swapMaster $master
  }
  puts "eco: [dict size $drivers] tree buffers before clock pins over $limit ps made $master_name"
}

proc iterm_centre {iterm dbu} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Spread of the register clock arrivals around their mean, per clock and
# corner, as the port budgets count it
proc clock_arrival_spread {clock} {
  set lines {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [::clock_arrival::mean $pins]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend lines [list $clock $corner [llength $times] $mean [expr {$mean - $low}] [expr {$high - $mean}]]
  }
  return $lines
}

# Skew, latency, arrival spread and clock-pin slew of the built trees
proc report_clock_figures {dir} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach scene $scenes {
    report_clock_skew -scenes $scene -digits 1 > $dir/skew_$scene.rpt
    report_clock_latency -scenes $scene -digits 1 > $dir/latency_$scene.rpt
  }

  set stream [open $dir/clock_figures.txt w]
  puts $stream [format "%-10s %-6s %6s %9s %9s %9s" clock corner sinks mean_ps early_ps late_ps]
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach line [clock_arrival_spread $clock] {
      lassign $line name corner count mean early late
      puts $stream [format "%-10s %-6s %6d %9.1f %9.1f %9.1f" $name $corner $count $mean $early $late]
    }
  }

  # Worst transition at any register or macro clock pin, over the corners
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $stream [format "clock_pin_slew_ps %.1f at %s" $worst $worst_pin]
  close $stream
  puts "clock: figures in $dir/clock_figures.txt"
}
