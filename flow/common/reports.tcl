# --------------------------------------------------------------------------
# reports.tcl
# Timing, grid and area reports of a stage
# --------------------------------------------------------------------------

proc report_timing_files {dir prefix} {
  report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $dir/${prefix}setup.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $dir/${prefix}hold.rpt
  report_failing_paths -format tsv -slack_max 0 -file $dir/${prefix}failing_paths.tsv
}

proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $cells $area]
}

# Figures of a stage, once with the constraints as the flow reads them and
# once with scan held off as in the func mode of sign-off
proc report_stage {stage {extra {}}} {
  set dir [stage_dir $stage]
  report_timing_files $dir ""
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt

  set lines {}
  lappend lines [list stage $stage]
  lappend lines [list setup_wns_ps [format %.1f [worst_slack -max]]]
  lappend lines [list setup_tns_ps [format %.1f [total_negative_slack -max]]]
  lappend lines [list hold_wns_ps [format %.1f [worst_slack -min]]]
  lappend lines [list hold_tns_ps [format %.1f [total_negative_slack -min]]]

  set scan_ports [get_ports {scan_en scan_mode}]
  set_case_analysis 0 $scan_ports
  lappend lines [list func_setup_wns_ps [format %.1f [worst_slack -max]]]
  lappend lines [list func_setup_tns_ps [format %.1f [total_negative_slack -max]]]
  unset_case_analysis $scan_ports

  lassign [cell_figures] cells area
  lappend lines [list cells $cells]
  lappend lines [list cell_area_um2 [format %.1f $area]]

  # Every supply shape and pin joined to the grid
  foreach net {VDD VSS} {
    set status [catch {check_power_grid -net $net -error_file $dir/grid_$net.rpt} message]
    lappend lines [list grid_$net [expr {$status == 0 ? "connected" : "open"}]]
  }
  foreach {key value} $extra {
    lappend lines [list $key $value]
  }

  set stream [open $dir/summary.txt w]
  foreach line $lines {
    puts $stream [format "%-24s %s" {*}$line]
  }
  close $stream
  puts "report: $dir/summary.txt"
}
