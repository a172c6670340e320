# --------------------------------------------------------------------------
# signoff_timing.tcl
# A saved slice stage timed as at sign-off
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl

# One corner a session
set timing_corners [list [env_or PNR_CORNER SS]]
read_corner_libraries
read_db [env_or PNR_TIMING_DB $build_dir/patch/$design.odb]
source $flow_dir/common/rc.tcl

# The wires come ahead of the constraints, so that the port budgets rank
# the registers on them, and again after, since a load set later is timed
# wrongly until the SPEF is read anew
set spef [env_or PNR_TIMING_SPEF $build_dir/patch/$design.spef]
read_spef $spef

# Scan held off in the constraints, as in sign-off's func mode
set ::env(CTT_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

# Tool settings and output budgets
foreach hook [env_or PNR_TOOL_HOOKS ""] {
  source $hook
}
source $flow_dir/common/signoff_match.tcl

# Reports
set dir [file normalize [env_or PNR_TIMING_OUT $build_dir/signoff_timing]]
file mkdir $dir
report_timing_files $dir ""
set stream [open $dir/summary.txt w]
puts $stream [format "%-24s %s" spef $spef]
puts $stream [format "%-24s %.1f" setup_wns_ps [worst_slack -max]]
puts $stream [format "%-24s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $stream [format "%-24s %.1f" hold_wns_ps [worst_slack -min]]
puts $stream [format "%-24s %.1f" hold_tns_ps [total_negative_slack -min]]
close $stream
puts "report: $dir/summary.txt"
