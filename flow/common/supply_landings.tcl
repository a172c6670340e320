# --------------------------------------------------------------------------
# supply_landings.tcl
# Routing keep-outs around the supply's via landings on M3
# --------------------------------------------------------------------------

# The kit's rules M1.S.2 to M3.S.2 ask 25 nm between an edge of 36 nm or
# less and a longer one (tip to side); the router's rules for M3 ask 18 nm
# of every edge that is not an end of line. The supply's via stacks from
# the M2 rails to the M5 straps leave M3 landings 90 by 34 nm, whose
# 34 nm sides faced signal wires on the next track at 23 nm. An obstruction
# 7 nm wider than each landing on every side holds the router's 18 nm to
# 25 nm from the landing itself. Returns the number of landings.
proc keep_off_supply_landings {layer_name margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pad [expr {round($margin * $dbu)}]
  set seen [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        foreach shape [$box getViaBoxes] {
          if {[$shape getTechLayer] ne $layer} {
            continue
          }
          set key [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[dict exists $seen $key]} {
            continue
          }
          dict set seen $key 1
          lassign $key x0 y0 x1 y1
          odb::dbObstruction_create $block $layer [expr {$x0 - $pad}] [expr {$y0 - $pad}] \
            [expr {$x1 + $pad}] [expr {$y1 + $pad}]
        }
      }
    }
  }
  set count [dict size $seen]
  puts [format "supply landings: %d on %s, kept %.3f um clear" $count $layer_name $margin]
  return $count
}

# The keep-outs are of the routing alone: before the finished database is
# written, the obstructions that keep_off_supply_landings made, each a
# landing widened by the margin, are taken out again, so that the hand-off
# carries no blockage over the supply's own metal. Returns their number.
proc release_supply_landings {layer_name margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pad [expr {round($margin * $dbu)}]
  set landings [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        foreach shape [$box getViaBoxes] {
          if {[$shape getTechLayer] eq $layer} {
            dict set landings [list [expr {[$shape xMin] - $pad}] [expr {[$shape yMin] - $pad}] \
                                 [expr {[$shape xMax] + $pad}] [expr {[$shape yMax] + $pad}]] 1
          }
        }
      }
    }
  }
  set count 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {[dict exists $landings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  puts [format "supply landings: %d keep-outs on %s taken out" $count $layer_name]
  return $count
}

# ==========================================================================
# The slice's south edge
# ==========================================================================

# The top's lowest reserved M6 track runs along the slice's south edge,
# where the south pins on M5 are, and the top may drop a via from it onto
# such a pin. A V5 obstruction from that edge up to the first M6 strip
# holds the slice's own vias a cut spacing above it. The obstruction is of
# the routing alone, like the landings' keep-outs.
proc keep_vias_off_south_track {layer_name height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round($height * $dbu)}]
  puts [format "south edge: no %s within %.3f um of the south edge" $layer_name $height]
}

proc release_south_track {layer_name height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set top [expr {[$die yMin] + round($height * $dbu)}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box yMin] == [$die yMin] && [$box yMax] == $top} {
      odb::dbObstruction_destroy $obstruction
      puts "south edge: the $layer_name obstruction is taken out"
      return 1
    }
  }
  error "south edge: no $layer_name obstruction to take out"
}
