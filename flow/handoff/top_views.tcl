# --------------------------------------------------------------------------
# top_views.tcl
# Timing view, parasitics and abstract of the finished top
# --------------------------------------------------------------------------

source [file dirname [info script]]/../ctt_top/setup.tcl

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock to output
set corner [env_or PNR_CORNER SS]
set view   ${design}_[corner_name $corner]
set out    [env_or HANDOFF_OUT $build_dir/handoff]
file mkdir $out
read_libraries_liberty $corner
load_stage [env_or HANDOFF_STAGE final]

# ==========================================================================
# Constraints without input drivers
# ==========================================================================

# A driver on the clock port would count into every arc of the view, so
# the constraints are read without drivers and must hold none as read
set ::env(CTT_SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set as_read $out/$view.as_read.sdc
write_sdc $as_read
set stream [open $as_read r]
set drivers [regexp -all -line {^\s*set_driving_cell} [read $stream]]
close $stream
file delete $as_read
if {$drivers > 0} {
  puts "FAIL views: the constraints of the view hold $drivers input drivers"
  exit 1
}

# ==========================================================================
# Parasitics and timing view
# ==========================================================================

# The platform's rules hold one model, so every corner gets the same
# extraction; the corners differ in their cells
source $flow_dir/common/rc.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$view.spef
read_spef $out/$view.spef

write_timing_model -library_name $view -cell_name $design $out/$view.lib

if {$corner ne "SS"} {
  exit
}

# ==========================================================================
# Abstract
# ==========================================================================

# Signals to M7 and the grid on M8 and M9 are the top's own, so every
# layer stays obstructed
write_abstract_lef $out/$design.lef
