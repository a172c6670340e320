# --------------------------------------------------------------------------
# slice_edges.tcl
# Slice edge shapes as obstructions of the top
# --------------------------------------------------------------------------

# Shapes of a DEF's nets on M5 and M6 as {net layer x0 y0 x1 y1} in
# database units: wire segments of the default width with half-width ends,
# patches, and the pads of the vias from M4 to M7
proc def_upper_shapes {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "\nNETS " $text]
  set stop  [string first "\nEND NETS" $text]
  if {$start < 0 || $stop < 0} {
    error "final: no NETS section in $file"
  }
  set half {M5 12 M6 16}
  set pads {VIA45 {M5 12 23} VIA56 {M5 12 27 M6 23 16} VIA67 {M6 27 16}}
  set shapes {}
  set net ""
  foreach line [split [string range $text $start $stop] "\n"] {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net [string map {\\ {}} $name]
    }
    if {![regexp {(?:ROUTED|NEW) (M\d) (.*)$} $line -> layer rest]} {
      continue
    }
    set points [regexp -all -inline {\( (\S+) (\S+)(?: \d+)? \)} $rest]
    if {[llength $points] < 3} {
      continue
    }
    set x [lindex $points 1]
    set y [lindex $points 2]
    if {[llength $points] >= 6 && [dict exists $half $layer]} {
      set x2 [lindex $points 4]
      set y2 [lindex $points 5]
      set x2 [expr {$x2 eq "*" ? $x : $x2}]
      set y2 [expr {$y2 eq "*" ? $y : $y2}]
      set h [dict get $half $layer]
      lappend shapes [list $net $layer [expr {min($x, $x2) - $h}] [expr {min($y, $y2) - $h}] \
                        [expr {max($x, $x2) + $h}] [expr {max($y, $y2) + $h}]]
      set x $x2
      set y $y2
    }
    if {[regexp {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $rest -> dx0 dy0 dx1 dy1] && [dict exists $half $layer]} {
      lappend shapes [list $net $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
    if {[regexp {\) (VIA\d\d)} $rest -> via] && [dict exists $pads $via]} {
      foreach {pad_layer w h} [dict get $pads $via] {
        lappend shapes [list $net $pad_layer [expr {$x - $w}] [expr {$y - $h}] [expr {$x + $w}] [expr {$y + $h}]]
      }
    }
  }
  return $shapes
}

# A box less another, as up to four boxes
proc box_minus {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole a0 b0 a1 b1
  if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$a0 > $x0} { lappend pieces [list $x0 $y0 $a0 $y1] }
  if {$a1 < $x1} { lappend pieces [list $a1 $y0 $x1 $y1] }
  set l [expr {max($x0, $a0)}]
  set r [expr {min($x1, $a1)}]
  if {$b0 > $y0} { lappend pieces [list $l $y0 $r $b0] }
  if {$b1 < $y1} { lappend pieces [list $l $b1 $r $y1] }
  return $pieces
}

# Obstructions of the top over every slice for the slice's M5 and M6
# shapes near its south and north edges, less the room at its pins
proc slice_edge_obstructions {slice_def slice_master edge_band pin_room} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $slice_master]
  set slice_height [$master getHeight]
  set pin_zones {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_zones [list [expr {[$box xMin] - $pin_room}] [expr {[$box yMin] - $pin_room}] \
                                [expr {[$box xMax] + $pin_room}] [expr {[$box yMax] + $pin_room}]]
      }
    }
  }
  set edge_shapes {}
  foreach shape [def_upper_shapes $slice_def] {
    lassign $shape net layer x0 y0 x1 y1
    if {$y0 >= $edge_band && $y1 <= $slice_height - $edge_band} {
      continue
    }
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach zone $pin_zones {
      set cut {}
      foreach piece $pieces {
        lappend cut {*}[box_minus $piece $zone]
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lappend edge_shapes [list $layer {*}$piece]
    }
  }
  set obstructions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "slice edges: [$inst getName] is not placed R0"
    }
    lassign [$inst getLocation] ox oy
    foreach shape $edge_shapes {
      lassign $shape layer x0 y0 x1 y1
      set box [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
      lappend obstructions [list $layer {*}$box]
    }
  }
  return $obstructions
}

# Top nets with metal within reach of the obstructions
proc slice_edge_nets {own_def obstructions edge_reach} {
  set near {}
  foreach shape [def_upper_shapes $own_def] {
    lassign $shape net layer x0 y0 x1 y1
    foreach box $obstructions {
      lassign $box box_layer a0 b0 a1 b1
      if {$layer eq $box_layer && $x0 < $a1 + $edge_reach && $x1 > $a0 - $edge_reach
          && $y0 < $b1 + $edge_reach && $y1 > $b0 - $edge_reach} {
        dict set near $net 1
        break
      }
    }
  }
  return $near
}
