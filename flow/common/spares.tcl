# --------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters for later metal-only changes
# --------------------------------------------------------------------------

# Clusters of spare cells around the given centres, each with a tie cell
# that holds every spare input low. Outputs stay open. The cells are kept
# from every repair.
proc eco_place_spares {centres masters tie_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cluster 0
  set cells {}
  foreach centre $centres {
    lassign $centre x y
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $low
      }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend cells $tie
    set index 0
    foreach master_name $masters {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
      incr index
    }
    incr cluster
  }
  return $cells
}

proc eco_keep_spares {cells} {
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match "spare_*_low" [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Centres on a grid over the given areas in um, skipping any point inside
# an obstacle box in um
proc eco_spare_centres {areas columns rows obstacles} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        set blocked 0
        foreach box $obstacles {
          lassign $box a0 b0 a1 b1
          if {$x > $a0 && $x < $a1 && $y > $b0 && $y < $b1} {
            set blocked 1
          }
        }
        if {!$blocked} {
          lappend centres [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
        }
      }
    }
  }
  return $centres
}
