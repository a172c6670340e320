# --------------------------------------------------------------------------
# patch.tcl
# Functional patch, spare cells and extraction for ECOs
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common spares.tcl]

# ==========================================================================
# Patch commands
# ==========================================================================

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin"
  }
  return $iterm
}

# Applies the commands of scripts/eco_patch.py. Returns the added
# registers and the nets that the changed registers left.
proc eco_apply_patch {path} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set registers {}
  set left {}
  set added 0
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set words [split $line " "]
    lassign $words command name argument net_name
    switch $command {
      add - add_register {
        set master [$db findMaster $argument]
        if {$master eq "NULL"} {
          error "patch: no master $argument"
        }
        if {[$block findInst $name] ne "NULL"} {
          error "patch: cell $name is already in the layout"
        }
        odb::dbInst_create $block $master $name
        incr added
        if {$command eq "add_register"} {
          lappend registers $name
        }
      }
      connect {
        set iterm [eco_iterm $name $argument]
        $iterm connect [eco_net $net_name]
      }
      reconnect {
        set iterm [eco_iterm $name $argument]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          lappend left [$old getName]
        }
        $iterm disconnect
        $iterm connect [eco_net $net_name]
      }
      default {
        error "patch: unknown command $command"
      }
    }
  }
  close $stream
  puts "patch: $added cells added, [llength $registers] of them registers, [llength $left] data pins moved"
  return [list $registers $left]
}

# Cells whose outputs no longer reach a load go, back through their inputs.
# Registers, macros and clock cells stay.
proc eco_sweep {net_names report} {
  set block [ord::get_db_block]
  set removed {}
  set queue $net_names
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop_master $master] || [[$inst getMaster] isBlock] || [regexp {^(ICG|fake)} $master]
        || [string match "clk*" [$inst getName]]} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
  }
  set stream [open $report w]
  puts $stream "# cell master: cells of the old data cones that the patch leaves without a load"
  foreach entry $removed {
    puts $stream [join $entry " "]
  }
  close $stream
  puts "patch: [llength $removed] cells of the old cones removed"
  return $removed
}

# ==========================================================================
# First places of new cells
# ==========================================================================

# Each new cell starts at the mean place of the placed pins on its nets;
# cells that see only other new cells follow them over a few rounds
proc eco_seed_places {names} {
  set block [ord::get_db_block]
  set places [dict create]
  for {set round 0} {$round < 12} {incr round} {
    foreach name $names {
      set inst [$block findInst $name]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {$other_name eq $name} {
            continue
          }
          if {[dict exists $places $other_name]} {
            lassign [dict get $places $other_name] x y
          } elseif {[$other_inst isPlaced] && [lsearch -exact $names $other_name] < 0} {
            lassign [inst_center $other_inst] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} {
        dict set places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  foreach name $names {
    if {![dict exists $places $name]} {
      error "patch: no placed neighbour for $name"
    }
    lassign [dict get $places $name] x y
    set inst [$block findInst $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# ==========================================================================
# Clock, scan enable and chain of new registers
# ==========================================================================

proc eco_distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Every new register takes the clock net of the nearest scan flop on the
# same clock port and behind no gate, and that flop's scan enable. A leaf
# net takes at most per_leaf new registers, so that no leaf's load grows
# much.
proc eco_hook_registers {registers clock_port per_leaf} {
  set block [ord::get_db_block]
  set free {}
  foreach inst [scan_elements] {
    if {[lsearch -exact $registers [$inst getName]] >= 0} {
      continue
    }
    if {[flop_clock_root $inst] eq $clock_port && [scan_gate_group $inst] eq [$inst getName]} {
      lappend free $inst
    }
  }
  set leaves {}
  foreach name $registers {
    set inst [$block findInst $name]
    set best ""
    set best_distance 0
    foreach other $free {
      set leaf [[[$other findITerm CLK] getNet] getName]
      if {[dict exists $leaves $leaf] && [dict get $leaves $leaf] >= $per_leaf} {
        continue
      }
      set distance [eco_distance $inst $other]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "patch: no clock leaf left for $name"
    }
    set clock [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    dict incr leaves [$clock getName]
  }
  dict for {leaf count} $leaves {
    puts "patch: $count new registers on $leaf"
  }
  return $leaves
}

# The new registers join the chain ahead of the nearest flop of the same
# clock, in a snake of their own. Returns that flop.
proc eco_chain_registers {registers clock_port column_width} {
  set block [ord::get_db_block]
  set points {}
  set xs {}
  set ys {}
  foreach name $registers {
    set inst [$block findInst $name]
    lassign [inst_center $inst] x y
    lappend points [list $x $y $inst]
    lappend xs $x
    lappend ys $y
  }
  set order [snake_order $points [expr {$column_width * [$block getDbUnitsPerMicron]}]]

  set head [lindex $order 0]
  set best ""
  set best_distance 0
  foreach inst [scan_elements] {
    if {[lsearch -exact $registers [$inst getName]] >= 0 || [flop_clock_root $inst] ne $clock_port} {
      continue
    }
    set distance [eco_distance $head $inst]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set scan_in [scan_data_input $best]
  set net [$scan_in getNet]
  $scan_in disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[flop_output $inst] getNet]
  }
  $scan_in connect $net
  return [list $best [lmap inst $order {$inst getName}]]
}

# The chain list of the placement with the new registers ahead of the flop
# they were stitched before
proc eco_write_chains {from to before inserted} {
  set input [open $from r]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  set chains {}
  set current -1
  set headers {}
  foreach line $lines {
    if {[string match "#*" $line]} {
      continue
    }
    if {![string match " *" $line]} {
      incr current
      lappend headers $line
      dict set chains $current {}
    } else {
      dict lappend chains $current [string trim $line]
    }
  }
  set found 0
  set output [open $to w]
  puts $output "# chain port clock length first last"
  for {set index 0} {$index <= $current} {incr index} {
    set members {}
    foreach member [dict get $chains $index] {
      if {$member eq $before} {
        lappend members {*}$inserted
        set found 1
      }
      lappend members $member
    }
    lassign [lindex $headers $index] number port clock
    puts $output [format "%d %s %s %d %s %s" $number $port $clock [llength $members] \
                    [lindex $members 0] [lindex $members end]]
    foreach member $members {
      puts $output "  $member"
    }
  }
  close $output
  if {!$found} {
    error "patch: $before is on no chain of $from"
  }
}

# ==========================================================================
# Extraction as sign-off does it
# ==========================================================================

# The technology LEF gives the cuts no resistance, and the flow's earlier
# stages extract them so. Sign-off's extraction sets these, in ohms, so the
# ECO times on the same wires. Set after the database is saved.
proc eco_cut_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [$tech findLayer $layer]
    if {$cut ne "NULL"} {
      $cut setResistance $ohms
    }
  }
}

# ==========================================================================
# Clock nets near the slew limit
# ==========================================================================

# A tree net with a load over the given slew in ps gets a second driver
# of the same master on the same input net, beside the first, which takes
# the group of loads farther from it. Both halves keep the tree's level,
# so their arrival moves by a few ps only. Returns the cloned drivers.
proc eco_clone_slow_clock_drivers {limit} {
  set block [ord::get_db_block]
  set cloned {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match "clknet_*" [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      continue
    }
    set source [$driver getInst]
    if {![regexp {^BUF} [[$source getMaster] getName]]} {
      continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend loads $iterm
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $limit || [llength $loads] < 2} {
      continue
    }

    # Two groups about the two loads farthest apart
    set far_pair {}
    set far_distance -1
    foreach a $loads {
      foreach b $loads {
        set distance [expr {abs([lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]) \
                            + abs([lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2])}]
        if {$distance > $far_distance} {
          set far_distance $distance
          set far_pair [list $a $b]
        }
      }
    }
    lassign [inst_center $source] sx sy
    lassign $far_pair a b
    set da [expr {abs([lindex [$a getAvgXY] 1] - $sx) + abs([lindex [$a getAvgXY] 2] - $sy)}]
    set db [expr {abs([lindex [$b getAvgXY] 1] - $sx) + abs([lindex [$b getAvgXY] 2] - $sy)}]
    set seed [expr {$da > $db ? $a : $b}]
    set keep [expr {$da > $db ? $b : $a}]
    set moved {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      set to_seed [expr {abs($x - [lindex [$seed getAvgXY] 1]) + abs($y - [lindex [$seed getAvgXY] 2])}]
      set to_keep [expr {abs($x - [lindex [$keep getAvgXY] 1]) + abs($y - [lindex [$keep getAvgXY] 2])}]
      if {$to_seed < $to_keep} {
        lappend moved $iterm
      }
    }

    set name [$source getName]_clone
    set clone [odb::dbInst_create $block [$source getMaster] $name]
    set clone_net [odb::dbNet_create $block [$net getName]_clone]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$source findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $sx $sy
    $clone setPlacementStatus PLACED
    puts [format "clock: %s reached %.1f ps; %d of its %d loads move to %s" \
            [$net getName] $worst [llength $moved] [llength $loads] $name]
    lappend cloned $name
  }
  return $cloned
}

# ==========================================================================
# Rounds on the routed layout
# ==========================================================================

# Legal places for what changed since the snapshot, with the rest locked
proc eco_legalize {snapshot} {
  set locked [eco_lock_unchanged $snapshot]
  detailed_placement
  eco_unlock $locked
}

# Routes the nets that changed since the snapshot, fills first when asked,
# and reads the extracted wires back. Returns the nets rerouted.
proc eco_route_round {snapshot dir tag rules fill} {
  set rerouted [eco_destroy_changed_wires $snapshot]
  global_route -end_incremental -congestion_report_file $dir/congestion_$tag.rpt
  if {$fill ne ""} {
    filler_placement $fill
    global_connect
  }
  detailed_route -output_drc $dir/drc_$tag.rpt -verbose 1 {*}[env_or PNR_ROUTE_ARGS ""]
  set violations [drc_marker_count $dir/drc_$tag.rpt]
  if {$violations > 0} {
    error "patch: $violations markers left after detailed routing, see $dir/drc_$tag.rpt"
  }
  global_connect
  extract_parasitics -ext_model_file $rules
  write_spef $dir/$tag.spef
  read_spef $dir/$tag.spef
  puts [format "patch: round %s rerouted %d nets; setup %.1f ps, hold %.1f ps" $tag $rerouted \
          [worst_slack -max] [worst_slack -min]]
  return $rerouted
}
