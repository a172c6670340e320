# --------------------------------------------------------------------------
# corners.tcl
# Slow and fast timing corners in one session
# --------------------------------------------------------------------------

# Scene names follow the views of hardened blocks
set timing_corners {SS FF}

proc read_scene_libraries {corner} {
  global lib_dir lib_vts macro_masters block_masters block_dir
  set scene [corner_name $corner]
  foreach vt $lib_vts {
    set tag ${vt}VT
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $scene $lib_dir/$master.lib
  }
  foreach master $block_masters {
    read_liberty -corner $scene $block_dir($master)/${master}_${scene}.lib
  }
}

# Repair sees setup at the slow corner and hold at the fast one
proc read_corner_libraries {} {
  global timing_corners
  define_corners {*}[lmap corner $timing_corners {corner_name $corner}]
  foreach corner $timing_corners {
    read_scene_libraries $corner
  }
}

# Setup and hold of each corner, as report_stage extras
proc corner_figures {} {
  set figures {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    lappend figures ${scene}_setup_wns_ps [format %.1f [worst_slack -max -scene $scene]]
    lappend figures ${scene}_setup_tns_ps [format %.1f [total_negative_slack -max -scene $scene]]
    lappend figures ${scene}_hold_wns_ps  [format %.1f [worst_slack -min -scene $scene]]
    lappend figures ${scene}_hold_tns_ps  [format %.1f [total_negative_slack -min -scene $scene]]
  }
  return $figures
}

# Markers in a router report
proc drc_marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report r]
  set count [regexp -all -line -- {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Nets named by the markers of a router report
proc drc_marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set stream [open $report r]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  close $stream
  return [lsort -unique $nets]
}

# Cells and area without fill, decap and taps
proc placed_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list placed_cells $cells placed_area_um2 [format %.1f $area]]
}
