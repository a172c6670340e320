# --------------------------------------------------------------------------
# final.tcl
# Hand-off database, DEF, netlist and parasitics of the top
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl

read_corner_libraries
load_stage eco
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set final_dir [stage_dir final]

# --------------------------------------------------------------------------
# Slice edges
# --------------------------------------------------------------------------

# The slice abstract leaves a band along the slice's edges open for its
# pins, and the slice's own M5 and M6 wires reach into that band. A top
# wire that ends there passes the router, which sees no metal, and breaks
# spacing in the merged GDS: on a fresh clone's layout a top M5 via ended
# 35 nm inside slice 0's south edge, 17 nm from the pad of a slice via on
# the same track (M5.S.2). The slice's M5 and M6 shapes near its south and
# north edges, from its routed DEF and without the places where the top
# meets its pins, become obstructions of the top, and the top nets with
# metal near them are routed again.
set slice_def [env_or PNR_SLICE_DEF $root_dir/build/ctt_slice/final/ctt_slice.def]
set edge_band  200
set edge_reach 60
set pin_room   100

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
    error "final: [$inst getName] is not placed R0"
  }
  lassign [$inst getLocation] ox oy
  foreach shape $edge_shapes {
    lassign $shape layer x0 y0 x1 y1
    set box [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
    lappend obstructions [list $layer {*}$box]
  }
}
set near {}
foreach shape [def_upper_shapes [stage_dir eco]/$design.def] {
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
puts "final: [llength $obstructions] M5 and M6 obstructions at the slice edges, [dict size $near] top nets near them"

if {[dict size $near] > 0} {
  # The route stage's global-routing settings, as in the ECO
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach name [dict keys $near] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "final: no net $name in the top"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $final_dir/drc.rpt -verbose 1 {*}[env_or PNR_ROUTE_ARGS ""]
  global_connect
  puts "final: [drc_marker_count $final_dir/drc.rpt] router markers after the edge nets were routed again"
}

# Checks of the finished layout
check_placement -verbose -report_file_name $final_dir/check_placement.rpt
set antennas [check_antennas -report_file $final_dir/antenna.rpt]

# The database and DEF go out before extraction, which would drop the
# router's patches
save_stage final
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $final_dir/$design.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
report_clock_figures $final_dir
report_slice_clocks $final_dir
report_stage final [concat [corner_figures] [placed_figures] [list antennas $antennas]]
