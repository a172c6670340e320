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
  set spef [stage_dir views]/${design}_[corner_name $corner].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

set dir [stage_dir views]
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
# Strips between reserved tracks, but over the supply straps, which are
# the block's pins
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $reserved_layer} {
        lappend straps [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
      }
    }
  }
}
set strips {}
set bottom 0.0
for {set y $track_offset_m6} {$bottom < $height} {set y [expr {$y + $group}]} {
  set top [expr {min($height, $y - $keep)}]
  set free 1
  foreach {low high} $straps {
    if {$low < $top && $high > $bottom} {
      set free 0
    }
  }
  if {$top > $bottom && $free} {
    lappend strips [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $top]
  }
  set bottom [expr {$y + $keep}]
}

set in  [open $dir/$design.raw.lef r]
set out [open $dir/$design.lef w]
set in_obs 0
set layer ""
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    puts $out $line
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    puts $out "    LAYER $reserved_layer ;"
    puts $out [join $strips "\n"]
    set in_obs 0
    puts $out $line
    continue
  }
  if {$in_obs} {
    if {[regexp {LAYER\s+(\S+)} $line -> layer]} {
      if {[regexp {^[MV][1-5]$} $layer]} {
        puts $out $line
      }
      continue
    }
    if {[regexp {^[MV][1-5]$} $layer]} {
      puts $out $line
    }
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $dir/$design.raw.lef
