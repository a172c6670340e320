# --------------------------------------------------------------------------
# clock_slew.tcl
# Clock slew, latency and skew of one session
# --------------------------------------------------------------------------

foreach name {CHECK_LEVEL CHECK_CORNER CHECK_ROLE CHECK_MODE CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_SDC CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
set out [open $::env(CHECK_OUT).part w]

# Libraries and layout
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Parasitics: the sign-off extraction when given, else extracted here
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  puts $out "parasitics $spef"
} elseif {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE)} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  puts $out "parasitics estimated from placement"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CHECK_RULES)
  set spef [file rootname $::env(CHECK_OUT)].spef
  write_spef $spef
  read_spef $spef
  puts $out "parasitics extracted here"
}

# The SDC picks its clock-path limit by the corner's role. The timer does not
# apply -clock_path limits in its slew checks, so every such limit is taken
# down on the way in and checked below.
set ::env(SIGNOFF_ROLE) $::env(CHECK_ROLE)
set ::env(SIGNOFF_CORNER) $::env(CHECK_CORNER)
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_path_limits {}
rename set_max_transition ::check_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    foreach clock [lindex $args end] {
      set name [get_name $clock]
      if {![dict exists $::clock_path_limits $name] || $value < [dict get $::clock_path_limits $name]} {
        dict set ::clock_path_limits $name $value
      }
    }
  }
  uplevel 1 [list ::check_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

puts $out "level $::env(CHECK_LEVEL) corner $::env(CHECK_CORNER) mode $::env(CHECK_MODE)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $::clock_path_limits $name]} {
    puts $out "error no clock-path limit for $name"
    continue
  }
  puts $out "limit $name [dict get $::clock_path_limits $name]"
}

# Annotation: an SPEF of another layout leaves loaded drivers bare. Unused
# inputs and open adder outputs drive nothing and carry no parasitics.
set annotation [file rootname $::env(CHECK_OUT)].annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set bare 0
foreach line [lrange [split [read $stream] \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set term [$block findBTerm $name]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
  }
  if {$term eq "NULL"} {
    puts $out "bare $name not found"
    incr bare
    continue
  }
  set db_net [$term getNet]
  if {$db_net ne "NULL" && [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] > 1} {
    puts $out "bare $name [$db_net getName]"
    incr bare
  }
}
close $stream
puts $out "bare_drivers $bare"

# Every pin that a clock reaches: ports, buffers, inverters, clock gates,
# muxes and the clock pins of registers and macros
set pins [get_pins -of_objects [get_cells *]]
set counted 0
foreach pin $pins {
  if {![sta::is_clock $pin]} {
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set limit ""
  foreach clock $clocks {
    if {[dict exists $::clock_path_limits $clock]} {
      set value [dict get $::clock_path_limits $clock]
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[get_property $pin is_register_clock]} {
    set kind register
  } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    set kind macro
  } else {
    set kind tree
  }
  set slew [get_property $pin slew_max]
  puts $out [format "pin %s %s %s %.2f %s %s" $kind [get_full_name $pin] $master $slew \
    [expr {$limit eq "" ? "none" : $limit}] [join $clocks ,]]
  incr counted
}
puts $out "clock_pins $counted"

# Insertion delay and skew at the register and macro clock pins
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set unclocked 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    } else {
      incr unclocked
    }
  }
  if {![llength $arrivals]} {
    puts $out "error no register on $name"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "latency %s sinks %d min %.1f mean %.1f max %.1f unclocked %d" $name [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] $unclocked]
}
report_clock_skew -setup -digits 1 > [file rootname $::env(CHECK_OUT)].skew.rpt
set stream [open [file rootname $::env(CHECK_OUT)].skew.rpt]
set clock ""
foreach line [split [read $stream] \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> value]} {
    puts $out "skew $clock setup $value"
  }
}
close $stream
puts $out "done"
close $out
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
