# --------------------------------------------------------------------------
# readback.tcl
# Timing read-back of the tracker's abstract and view
# --------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/database.tcl
source $flow_dir/common/libraries.tcl

set lef_file     $::env(HANDOFF_LEF)
set lib_file     $::env(HANDOFF_LIB)
set wrapper      $::env(HANDOFF_WRAPPER)
set wrapper_sdc  $::env(HANDOFF_WRAPPER_SDC)
set out          [env_or HANDOFF_OUT readback]
set instance     [env_or HANDOFF_INSTANCE u_tracker]
file mkdir $out

proc fail {check reason} {
  puts "FAIL $check: $reason"
  exit 1
}

# ==========================================================================
# Kit and views
# ==========================================================================

set lef_vts       {R L SL}
set lib_vts       {L SL}
set macro_masters {}
set block_masters {}
read_libraries_lef
read_libraries_liberty SS

if {[catch {read_lef $lef_file} message]} {
  fail read "the abstract was not read: $message"
}
if {[catch {read_liberty $lib_file} message]} {
  fail read "the timing view was not read: $message"
}
puts "PASS read: [file tail $lef_file] and [file tail $lib_file]"

# ==========================================================================
# Link
# ==========================================================================

read_verilog $wrapper
if {[catch {link_design ctt_handoff_wrapper} message]} {
  fail link "the wrapper did not link: $message"
}
set instances [get_cells *]
if {[llength $instances] == 0} {
  fail link "the wrapper holds no instance"
}
set unresolved {}
foreach cell $instances {
  if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
    lappend unresolved [get_full_name $cell]
  }
}
if {[llength $unresolved] > 0} {
  fail link "[llength $unresolved] of [llength $instances] instances have no timing cell: [join $unresolved { }]"
}
set pins [llength [get_pins $instance/*]]
puts "PASS link: [llength $instances] instance, $pins pins on $instance"

# ==========================================================================
# Paths across the instance
# ==========================================================================

read_sdc $wrapper_sdc

proc path_count {file args} {
  report_checks {*}$args -group_path_count 100000 -endpoint_path_count 1 -format end > $file
  set stream [open $file r]
  set count [regexp -all -line {\((MET|VIOLATED)\)\s*$} [read $stream]]
  close $stream
  return $count
}

set into_setup [path_count $out/into_setup.rpt -path_delay max -to [get_pins $instance/*]]
set into_hold  [path_count $out/into_hold.rpt  -path_delay min -to [get_pins $instance/*]]
set from_setup [path_count $out/from_setup.rpt -path_delay max -through [get_pins $instance/*] -to [all_outputs]]
set from_hold  [path_count $out/from_hold.rpt  -path_delay min -through [get_pins $instance/*] -to [all_outputs]]
report_checks -path_delay max -group_path_count 2 -digits 1 > $out/paths.rpt
report_checks -path_delay min -group_path_count 2 -digits 1 >> $out/paths.rpt

puts [format "readback: %-28s %6s %6s" paths setup hold]
puts [format "readback: %-28s %6d %6d" "inputs to $instance" $into_setup $into_hold]
puts [format "readback: %-28s %6d %6d" "$instance to outputs" $from_setup $from_hold]
if {$into_setup == 0 || $from_setup == 0 || $into_hold == 0 || $from_hold == 0} {
  fail paths "a side of $instance reports no path"
}
puts [format "readback: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
puts "PASS paths: across $instance"
