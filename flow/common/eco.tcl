# --------------------------------------------------------------------------
# eco.tcl
# Snapshots and wire clean-up around an ECO round
# --------------------------------------------------------------------------

# Master and location of every movable cell, and the pins of every net
proc eco_snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed]} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Cells that kept master and place stay where they are
proc eco_lock_unchanged {snapshot} {
  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || ![dict exists $cells $name]} {
      continue
    }
    if {[dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wires of the nets whose pins changed, or whose cells moved or were
# resized, go, so that the router connects them anew
proc eco_destroy_changed_wires {snapshot} {
  lassign $snapshot cells nets
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} {
      continue
    }
    if {![dict exists $cells $name]
        || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      dict set changed $name 1
    }
  }
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins $inst_name/[[$iterm getMTerm] getName]
      if {[dict exists $changed $inst_name]} {
        set touched 1
      }
    }
    if {!$touched && [dict exists $nets $name] && [dict get $nets $name] eq [lsort $pins]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $changed] cells new, moved or resized, wires of $destroyed nets taken off"
  return $destroyed
}
