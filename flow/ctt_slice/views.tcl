# --------------------------------------------------------------------------
# views.tcl
# Abstract and timing views of a saved slice stage
# --------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# One corner a session: with several loaded, every view would take the
# slow corner's clock to output
set corner [env_or PNR_CORNER SS]
read_libraries_liberty $corner
set from [env_or PNR_VIEWS_FROM place]
load_stage $from
set views_stage [env_or PNR_VIEWS_STAGE views]

# The views leave out the drivers of the inputs, which the top times itself.
# Behind a built tree the port budgets count from its mean arrival, and the
# wires are extracted.
set ::env(CTT_SDC_VIEWS) 1
source $flow_dir/common/rc.tcl
if {$from eq "place"} {
  read_sdc $sdc_file
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set spef [stage_dir $views_stage]/${design}_[corner_name $corner].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

set dir [stage_dir $views_stage]
write_timing_model -library_name ${design}_[corner_name $corner] -cell_name $design \
  $dir/${design}_[corner_name $corner].lib

if {$corner ne "SS"} {
  exit
}

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# The top routes on the reserved M6 tracks over the slice. The written M6
# obstruction, which covers the closed tracks too, is replaced by strips
# over the slice's own tracks, and only routing layers keep obstructions.
write_abstract_lef $dir/$design.raw.lef

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set width   [expr {double([$die xMax]) / $dbu}]
set height  [expr {double([$die yMax]) / $dbu}]
set group   [expr {$reserved_every * $track_pitch_m6}]
set keep    [expr {$track_pitch_m6 / 4 + $track_pitch_m6 / 2}]
proc cut_rect {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole a0 b0 a1 b1
  if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$b0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $b0]
  }
  if {$b1 < $y1} {
    lappend pieces [list $x0 $b1 $x1 $y1]
  }
  set low  [expr {max($y0, $b0)}]
  set high [expr {min($y1, $b1)}]
  if {$a0 > $x0} {
    lappend pieces [list $x0 $low $a0 $high]
  }
  if {$a1 < $x1} {
    lappend pieces [list $a1 $low $x1 $high]
  }
  return $pieces
}

# Strips between the reserved tracks. The supply straps on M6 are the
# block's pins and stay open for the top's vias, but the rest of their
# tracks, out to the slice's edges, holds its own wires and is covered.
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $reserved_layer} {
        lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                             [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
}
# Each strip is 0.096 um high, which the kit's spacing table reads as wide
# metal needing 0.072 um, so both routers kept the reserved track between
# two strips closed. The strips stand for the slice's own minimum-width
# wires, and are given that width for spacing.
set strip_rule_width [expr {double([[[ord::get_db_tech] findLayer $reserved_layer] getWidth]) / $dbu}]
set strips {}
set bottom 0.0
for {set y $track_offset_m6} {$bottom < $height} {set y [expr {$y + $group}]} {
  set top [expr {min($height, $y - $keep)}]
  if {$top > $bottom} {
    set pieces [list [list 0.0 $bottom $width $top]]
    foreach strap $straps {
      set kept {}
      foreach piece $pieces {
        lappend kept {*}[cut_rect $piece $strap]
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$x1 - $x0 > 1e-4 && $y1 - $y0 > 1e-4} {
        lappend strips [format "     RECT  %.4f %.4f %.4f %.4f ;" $x0 $y0 $x1 $y1]
      }
    }
  }
  set bottom [expr {$y + $keep}]
}

proc dict_get_or {name layer edge} {
  upvar 1 $name value
  if {[info exists value] && [dict exists $value $layer $edge]} {
    return [dict get $value $layer $edge]
  }
  return 0.0
}

# Pin bands: the written obstructions are merged and bloated, and cover
# the edge pins with them, which the top's router reads as end-of-line
# keep-out misses wherever an obstruction's corner meets a pin. On each
# layer that holds pins at an edge, the obstructions stop a band short of
# that edge: the pins' depth and an end-to-end distance. Other nets' wires
# and vias lie in such a band too, and the abstract has no cut layers:
# abstract_exact.py writes the finished abstract from this one and the
# streamed layout, with every shape that no obstruction covers as an
# obstruction of its own, but a pin's own metal.
# The end-of-line keep-out of a wire ending on a pin reaches 0.048 um past
# its end
set pin_band_end 0.060
set windows [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {double([$box xMin]) / $dbu}]
      set y0 [expr {double([$box yMin]) / $dbu}]
      set x1 [expr {double([$box xMax]) / $dbu}]
      set y1 [expr {double([$box yMax]) / $dbu}]
      if {$x0 <= 0.0} {
        dict set band $layer west [expr {max([dict_get_or band $layer west], $x1 + $pin_band_end)}]
      } elseif {$x1 >= $width} {
        dict set band $layer east [expr {max([dict_get_or band $layer east], $width - $x0 + $pin_band_end)}]
      } elseif {$y0 <= 0.0} {
        dict set band $layer south [expr {max([dict_get_or band $layer south], $y1 + $pin_band_end)}]
      } elseif {$y1 >= $height} {
        dict set band $layer north [expr {max([dict_get_or band $layer north], $height - $y0 + $pin_band_end)}]
      }
    }
  }
}
if {[info exists band]} {
  dict for {layer edges} $band {
    dict for {edge depth} $edges {
      switch $edge {
        west  { set hole [list -1 -1 $depth [expr {$height + 1}]] }
        east  { set hole [list [expr {$width - $depth}] -1 [expr {$width + 1}] [expr {$height + 1}]] }
        south { set hole [list -1 -1 [expr {$width + 1}] $depth] }
        north { set hole [list -1 [expr {$height - $depth}] [expr {$width + 1}] [expr {$height + 1}]] }
      }
      dict lappend windows $layer $hole
      puts [format "views: %s obstructions stop %.3f um from the %s edge" $layer $depth $edge]
    }
  }
}


proc write_obs_rects {out rects holes} {
  foreach hole $holes {
    set kept {}
    foreach rect $rects {
      lappend kept {*}[cut_rect $rect $hole]
    }
    set rects $kept
  }
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x1 - $x0 > 1e-4 && $y1 - $y0 > 1e-4} {
      puts $out [format "        RECT  %.4f %.4f %.4f %.4f ;" $x0 $y0 $x1 $y1]
    }
  }
}

set in  [open $dir/$design.raw.lef r]
set out [open $dir/$design.banded.lef w]
set in_obs 0
set layer ""
set rects {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    puts $out $line
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    if {[dict exists $windows $layer]} {
      write_obs_rects $out $rects [dict get $windows $layer]
    }
    puts $out "    LAYER $reserved_layer DESIGNRULEWIDTH $strip_rule_width ;"
    puts $out [join $strips "\n"]
    set in_obs 0
    puts $out $line
    continue
  }
  if {$in_obs} {
    if {[regexp {LAYER\s+(\S+)} $line -> next]} {
      if {[dict exists $windows $layer]} {
        write_obs_rects $out $rects [dict get $windows $layer]
      }
      set layer $next
      set rects {}
      if {[regexp {^[MV][1-5]$} $layer]} {
        puts $out $line
      }
      continue
    }
    if {![regexp {^[MV][1-5]$} $layer]} {
      continue
    }
    if {[dict exists $windows $layer] && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      lappend rects [list $x0 $y0 $x1 $y1]
      continue
    }
    puts $out $line
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $dir/$design.raw.lef
