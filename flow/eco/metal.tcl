# --------------------------------------------------------------------------
# metal.tcl
# Spare-cell rewiring for metal-only ECOs
# --------------------------------------------------------------------------

# Applies a change list of scripts/metal_change.py. A spare's input comes
# off its cluster's tie net, its output drives a new net, and a moved pin
# leaves the net the list names. Returns the spare cells used.
proc metal_apply_changes {path} {
  set block [ord::get_db_block]
  set used {}
  set moved 0
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {[llength $words] == 0} {
      continue
    }
    switch [lindex $words 0] {
      connect {
        lassign $words command name pin net_name
        if {![regexp {^spare_(\d+)_\d+$} $name -> cluster]} {
          error "metal: $name is not a spare cell"
        }
        set iterm [eco_iterm $name $pin]
        set inst [$iterm getInst]
        set old [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$old ne "NULL"} {
            error "metal: $name/$pin already drives [$old getName]"
          }
        } elseif {$old eq "NULL" || [$old getName] ne "spare_${cluster}_low"} {
          error "metal: $name/$pin is not on its tie net"
        }
        if {[lsearch -exact $used $inst] < 0} {
          $inst setDoNotTouch 0
          lappend used $inst
        }
        if {$old ne "NULL"} {
          $old setDoNotTouch 0
          $iterm disconnect
        }
        $iterm connect [eco_net $net_name]
      }
      move {
        lassign $words command name pin old_name new_name
        set iterm [eco_iterm $name $pin]
        set old [$iterm getNet]
        if {$old eq "NULL" || [$old getName] ne $old_name} {
          error "metal: $name/$pin is not on $old_name"
        }
        $iterm disconnect
        $iterm connect [eco_net $new_name]
        incr moved
      }
      default {
        error "metal: cannot read '$line'"
      }
    }
  }
  close $stream
  foreach inst $used {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [string match "spare_*_low" [[$iterm getNet] getName]]} {
        error "metal: [$inst getName]/[[$iterm getMTerm] getName] stays on the tie net"
      }
    }
  }
  puts "metal: [llength $used] spare cells rewired, $moved pins moved"
  return $used
}

# Every cell keeps its master and place, fill and taps included
proc metal_check_base {cells_before} {
  set block [ord::get_db_block]
  set changed 0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    incr count
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      puts "metal: $name changed: $now"
      incr changed
    }
  }
  if {$changed > 0 || $count != [dict size $cells_before]} {
    error "metal: $changed cells changed, $count against [dict size $cells_before] before"
  }
  puts "metal: all $count cells keep master, place and orientation"
}

proc metal_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Markers of a router report, which must exist
proc metal_router_markers {report} {
  if {![file exists $report]} {
    error "metal: the router wrote no report $report"
  }
  return [drc_marker_count $report]
}
