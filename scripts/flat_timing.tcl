# --------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top and its slices, one corner
# --------------------------------------------------------------------------

# Run in sta from the project's root, one corner a session:
#   FLAT_CORNER=SS FLAT_MODE=func sta -no_init -exit scripts/flat_timing.tcl
# The sign-off runs of both levels give the netlists and parasitics. The
# session exits 1 when any path group has negative slack, and 2 when an
# input is missing.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner    [env_or FLAT_CORNER SS]
set mode      [env_or FLAT_MODE func]
set slice_out [env_or FLAT_SLICE_OUT build/signoff/ctt_slice]
set top_out   [env_or FLAT_TOP_OUT build/signoff/ctt_top]
set out_dir   [env_or FLAT_OUT build/flat_timing]/$mode/$corner
set slices    {u_slice0 u_slice1 u_slice2 u_slice3}
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

set inputs [list $slice_out/layout/final.v $top_out/layout/final.v \
              $slice_out/parasitics/$corner.spef $top_out/parasitics/$corner.spef]
foreach input $inputs {
  if {![file exists $input]} {
    puts "flat: $input is missing"
    exit 2
  }
}

# ==========================================================================
# Libraries and netlists
# ==========================================================================

# RVT first, as the layouts use all three flavours
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# The slice is linked from its own netlist, not from its timing view
read_verilog $slice_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design ctt_top

# ==========================================================================
# Parasitics
# ==========================================================================

read_spef $top_out/parasitics/$corner.spef
foreach slice $slices {
  read_spef -path $slice $slice_out/parasitics/$corner.spef
}

# ==========================================================================
# Constraints
# ==========================================================================

# As sign-off reads them: the mode's file behind a built tree. Port budgets
# then count from the mean arrival at every register, the slices' included.
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/ctt_top_$mode.sdc
set_propagated_clock [all_clocks]

# ==========================================================================
# Report by path group
# ==========================================================================

report_checks -path_delay max -group_path_count 10 -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold.rpt

proc group_slacks {side file} {
  set slacks {}
  report_checks -path_delay $side -group_path_count 1 -digits 3 > $file
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^Path Group: (.+)$} $line -> name]} {
      set group [string map {" " _} [string trim $name]]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack] && $group ne ""} {
      dict set slacks $group $slack
      set group ""
    }
  }
  return $slacks
}

set failed 0
set stream [open $out_dir/groups.txt w]
puts $stream [format "%-5s %-6s %-6s %-24s %10s" mode corner check group slack_ps]
foreach side {max min} check {setup hold} {
  set slacks [group_slacks $side $out_dir/worst_$check.rpt]
  if {[dict size $slacks] == 0} {
    puts "flat: no $check paths were found"
    set failed 1
  }
  dict for {group slack} $slacks {
    set line [format "%-5s %-6s %-6s %-24s %10.1f" $mode $corner $check $group $slack]
    puts $stream $line
    puts "flat: $line"
    if {$slack < 0} {
      set failed 1
    }
  }
}
close $stream

# ==========================================================================
# Worst slack through each top-level bus
# ==========================================================================

source flow/ctt_top/bus_list.tcl
proc through_slack {side pins file} {
  report_checks -path_delay $side -through $pins -digits 3 > $file
  set stream [open $file r]
  set text [read $stream]
  close $stream
  if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return [format %.1f [expr {$slack}]]
  }
  return "no_path"
}
set stream [open $out_dir/buses.txt w]
puts $stream [format "%-5s %-6s %-14s %10s %10s" mode corner bus setup_ps hold_ps]
foreach {name patterns} $top_buses {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $pattern]
  }
  if {[llength $pins] == 0} {
    puts "flat: bus $name matches no pin"
    set failed 1
    continue
  }
  puts $stream [format "%-5s %-6s %-14s %10s %10s" $mode $corner $name \
                  [through_slack max $pins $out_dir/bus_${name}_setup.rpt] \
                  [through_slack min $pins $out_dir/bus_${name}_hold.rpt]]
}
close $stream
exit $failed
