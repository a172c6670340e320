# --------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top and its slices, one corner
# --------------------------------------------------------------------------

# Run from the project's root, one mode and corner a session, by make
# flat-timing. The sign-off runs of both levels give the netlists and
# parasitics. The session exits 1 when any path group has negative slack,
# and 2 when an input is missing.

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
set macros {fakeregfile_128x64 fakeram7_64x256}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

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

# A session that only loads the design and its constraints, for a report of
# its own (scripts/flat_reference.tcl), stops here
if {[env_or FLAT_LOAD_ONLY 0]} {
  return
}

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

# ==========================================================================
# Slice port figures
# ==========================================================================

# Every port of each slice with the worst path through it, for
# scripts/slice_budgets.py, which sets them against the slice's port
# budgets. The timer keeps no times at a module pin, so each figure is read
# at the cell pin beside it on the side that makes it pessimistic, and the
# wire through the pin counts against the bound that the figure checks.

proc read_path {text} {
  set clocks {}
  set points {}
  set facts {}
  foreach line [split $text \n] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $line -> time clock]} {
      lappend clocks $clock $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> delay]} {
      dict set facts uncertainty $delay
    } elseif {[llength $clocks] == 2 && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> time pin]} {
      lappend points $pin $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $line -> slack]} {
      dict set facts slack $slack
    }
  }
  if {![dict exists $facts slack] || [llength $clocks] != 4} {
    return {}
  }
  if {![dict exists $facts uncertainty]} {
    dict set facts uncertainty 0
  }
  dict set facts clock [lindex $clocks 2]
  dict set facts edge [lindex $clocks 3]
  dict set facts points $points
  return $facts
}

# The cell pins either side of the slice pin on the path: {inside outside}
proc beside {points slice direction} {
  set names [dict keys $points]
  set inside [lmap name $names {string match $slice/* $name}]
  if {$direction eq "input"} {
    set at [lsearch $inside 1]
    if {$at < 1} {
      return {}
    }
    return [list [lindex $names $at] [lindex $names $at-1]]
  }
  set at [lsearch $inside 0]
  if {$at < 1} {
    return {}
  }
  return [list [lindex $names $at-1] [lindex $names $at]]
}

proc pin_time {name side} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return ""
  }
  set times [lmap edge {rise fall} {get_property $pin arrival_${side}_$edge}]
  set times [lsearch -all -inline -regexp $times {^-?[0-9.]+$}]
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$times]
}

# A port driven from a tie cell or held by case analysis has no paths
proc constant_pin {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {![get_property $leaf is_hierarchical] && [sta::pin_sim_logic_value $leaf] in {0 1}} {
        return 1
      }
    }
  }
  return 0
}

# An input that no cell of the slice takes, or an output that nothing loads
proc unconnected_pin {pin slice port direction} {
  if {$direction eq "input"} {
    set nets [get_nets -quiet $slice/$port]
  } else {
    set nets [get_nets -quiet -of_objects $pin]
  }
  foreach net $nets {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_full_name $other] ne "$slice/$port"} {
        return 0
      }
    }
  }
  return 1
}

proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

# Mean clock arrival at each slice's registers, midway between early and
# late, as the port budgets count it; macros are no sinks of the tree
set stream [open $out_dir/budgets.txt.part w]
puts $stream "# Written by scripts/flat_timing.tcl: slice port figures in ps"
puts $stream "session $mode $corner"
foreach clock {clk_core clk_ring} {
  set latencies {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
      continue
    }
    set name [get_full_name $pin]
    set slice [lindex [split $name /] 0]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$slice in $slices && [string is double -strict $early] && [string is double -strict $late]} {
      dict lappend latencies $slice [expr {($early + $late) / 2}]
    }
  }
  foreach slice $slices {
    if {![dict exists $latencies $slice]} {
      puts "flat: no $clock registers in $slice"
      set failed 1
      continue
    }
    set values [dict get $latencies $slice]
    puts $stream [format "reference %s %s %.3f %d" $slice $clock \
                    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
}

# Columns: slice, port, direction, latest and earliest arrival, then for
# the setup and the hold path the capture clock, its edge, the uncertainty,
# the slack and the required time at the cell pin that bounds the figure
puts $stream "columns slice port direction late early setup_clock setup_edge setup_uncertainty setup_slack\
  setup_required hold_clock hold_edge hold_uncertainty hold_slack hold_required"
set counted 0
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    set direction [get_property $pin direction]
    foreach side {max min} check {setup hold} {
      with_output_to_variable text [list report_checks -path_delay $side -through $pin -fields input_pin -digits 3]
      set path($check) [read_path $text]
    }
    if {![dict size $path(setup)] && ![dict size $path(hold)]} {
      if {[constant_pin $pin]} {
        set state constant
      } elseif {[unconnected_pin $pin $slice $port $direction]} {
        set state unconnected
      } else {
        set state untimed
      }
      puts $stream "$state $slice $port $direction"
      continue
    }
    set words [list $slice $port $direction]
    set late ""
    set early ""
    set columns {}
    foreach check {setup hold} {
      if {![dict size $path($check)]} {
        lappend columns - - - - -
        continue
      }
      set points [dict get $path($check) points]
      lassign [beside $points $slice $direction] inside outside
      if {$inside eq ""} {
        puts "flat: the $check path through $slice/$port does not cross the slice's edge"
        set failed 1
        lappend columns - - - - -
        continue
      }
      set slack [dict get $path($check) slack]
      if {$check eq "setup"} {
        set bound [expr {$direction eq "input" ? $outside : $inside}]
        set required [expr {$slack + [dict get $points $bound]}]
        set late [pin_time [expr {$direction eq "input" ? $inside : $outside}] max]
      } else {
        set bound [expr {$direction eq "input" ? $inside : $outside}]
        set required [expr {[dict get $points $bound] - $slack}]
        set early [pin_time [expr {$direction eq "input" ? $outside : $inside}] min]
      }
      lappend columns [dict get $path($check) clock] [dict get $path($check) edge] \
        [dict get $path($check) uncertainty] [figure $slack] [figure $required]
    }
    puts $stream [join [list pin {*}$words [figure $late] [figure $early] {*}$columns]]
    incr counted
  }
}
puts $stream "end $counted"
close $stream
file rename -force $out_dir/budgets.txt.part $out_dir/budgets.txt
puts "flat: figures of $counted slice ports in $out_dir/budgets.txt"
exit $failed
