# --------------------------------------------------------------------------
# macro_grid.tcl
# Extra supply straps of the slice grid
# --------------------------------------------------------------------------

# Supply rails of a macro pin on one layer, in design units, for the four
# orientations the floorplan uses
proc macro_rails {inst pin_name layer_name} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set orient [$inst getOrient]
  set rails {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer_name} {
        continue
      }
      set xl [$shape xMin]
      set xh [$shape xMax]
      set yl [$shape yMin]
      set yh [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
      }
      lappend rails [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
    }
  }
  return $rails
}

# M5 strap pairs over every macro, clear of its pin edge and of the straps
# already there, each tied to the macro's M4 rails and to the M6 straps of
# its own net
proc add_macro_straps {strap_width strap_gap pair_pitch clearance pin_keep track_offset track_pitch} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set via45 [$tech findVia VIA45]
  set via56 [$tech findVia VIA56]
  set half [expr {round($strap_width * $dbu / 2)}]
  set step [expr {round(($strap_width + $strap_gap) * $dbu)}]
  set pitch [expr {round($pair_pitch * $dbu)}]
  set keep [expr {round($clearance * $dbu)}]
  set pin_clear [expr {round($pin_keep * $dbu)}]
  set offset [expr {round($track_offset * $dbu)}]
  set track [expr {round($track_pitch * $dbu)}]
  # Two cuts to each M6 crossing, 48 nm apart, their M5 inside the strap
  set cut_shift [expr {round(0.036 * $dbu)}]
  set enclosure [expr {round(0.027 * $dbu)}]

  # Straps already drawn, both nets
  set swires {}
  set existing {}
  set straps_m6 {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    dict set swires $net_name $swire
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m5} {
        lappend existing [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m6} {
        dict lappend straps_m6 $net_name [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }

  set added 0
  set cuts 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set low [$box xMin]
    set high [$box xMax]
    # The signal pins lie on one edge
    set pin_x ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        set pin_x [[$iterm getBBox] xMin]
        break
      }
    }
    if {$pin_x ne "" && abs($pin_x - $low) < abs($pin_x - $high)} {
      set low [expr {$low + $pin_clear}]
    } else {
      set high [expr {$high - $pin_clear}]
    }
    set rails [dict create VDD [macro_rails $inst VDD M4] VSS [macro_rails $inst VSS M4]]

    for {set x [expr {$low + $half}]} {$x + $step + $half <= $high} {incr x $pitch} {
      # Centre on an M5 track
      set center [expr {$offset + (($x - $offset + $track - 1) / $track) * $track}]
      set clear 1
      foreach strap $existing {
        lassign $strap xl xh yl yh
        if {$center - $half - $keep < $xh && $center + $step + $half + $keep > $xl
            && $yl < [$box yMax] && $yh > [$box yMin]} {
          set clear 0
        }
      }
      if {!$clear || $center + $step + $half > $high} {
        continue
      }
      foreach net_name {VDD VSS} shift [list 0 $step] {
        set cx [expr {$center + $shift}]
        set swire [dict get $swires $net_name]
        odb::dbSBox_create $swire $m5 [expr {$cx - $half}] [$box yMin] [expr {$cx + $half}] [$box yMax] STRIPE
        foreach rail [dict get $rails $net_name] {
          lassign $rail rxl ryl rxh ryh
          if {$rxl <= $cx - $half && $rxh >= $cx + $half} {
            odb::dbSBox_create $swire $via45 $cx [expr {($ryl + $ryh) / 2}] STRIPE
            incr cuts
          }
        }
        if {[dict exists $straps_m6 $net_name]} {
          foreach strap [dict get $straps_m6 $net_name] {
            lassign $strap yl yh sxl sxh
            set cy [expr {($yl + $yh) / 2}]
            if {$cy - $enclosure >= [$box yMin] && $cy + $enclosure <= [$box yMax]
                && $sxl <= $cx - $half && $sxh >= $cx + $half} {
              odb::dbSBox_create $swire $via56 [expr {$cx - $cut_shift}] $cy STRIPE
              odb::dbSBox_create $swire $via56 [expr {$cx + $cut_shift}] $cy STRIPE
              incr cuts 2
            }
          }
        }
      }
      lappend existing [list [expr {$center - $half}] [expr {$center + $step + $half}] [$box yMin] [$box yMax]]
      incr added
    }
  }
  puts "grid: $added strap pairs over the macros, $cuts cuts"
}

# More M6 strap pairs, which are supply pins too, on the block's own tracks
# of every group of tracks that is a multiple of every_group and has none
# yet; each gets a cut from every M5 strap of its net that it crosses
proc add_m6_straps {every_group group_tracks track_offset track_pitch margin} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set via56 [$tech findVia VIA56]
  set die [$block getDieArea]
  set half [expr {round($track_pitch * $dbu / 4)}]
  set x_low [expr {round($margin * $dbu)}]
  set x_high [expr {[$die xMax] - round($margin * $dbu)}]
  set y_limit [expr {[$die yMax] - round($margin * $dbu)}]
  set group_pitch [expr {$group_tracks * $track_pitch}]
  # The cut's M5 must stay inside the M5 strap
  set enclosure [expr {round(0.027 * $dbu)}]

  set added 0
  foreach net_name {VDD VSS} track {1 2} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set bterm [lindex [$net getBTerms] 0]
    set taken {}
    set straps_m5 {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m6} {
        dict set taken [expr {([$box yMin] + [$box yMax]) / 2}] 1
      } elseif {[$box getTechLayer] eq $m5} {
        lappend straps_m5 $box
      }
    }
    for {set group 0} {1} {incr group $every_group} {
      set center [expr {round(($track_offset + $group * $group_pitch + $track * $track_pitch) * $dbu)}]
      if {$center + $half > $y_limit} {
        break
      }
      if {$center - $half < $x_low || [dict exists $taken $center]} {
        continue
      }
      odb::dbSBox_create $swire $m6 $x_low [expr {$center - $half}] $x_high [expr {$center + $half}] STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m6 $x_low [expr {$center - $half}] $x_high [expr {$center + $half}]
      $pin setPlacementStatus FIRM
      foreach box $straps_m5 {
        if {[$box yMin] <= $center - $enclosure && [$box yMax] >= $center + $enclosure} {
          odb::dbSBox_create $swire $via56 [expr {([$box xMin] + [$box xMax]) / 2}] $center STRIPE
        }
      }
      incr added
    }
  }
  puts "grid: $added M6 straps added as supply pins"
}
