# --------------------------------------------------------------------------
# signoff_match.tcl
# Output budgets timed as sign-off times them
# --------------------------------------------------------------------------

# An output delay with a reference pin is timed by the flow against the
# pin's early arrival for setup and its late one for hold, with
# reconvergence credit. Sign-off takes the late arrival for setup and the
# early one for hold. Each such delay is replaced here by one against the
# clock alone, less the arrival that sign-off takes.
#
# Source after read_spef, in a session of one scene: a delay holds one
# value for every scene, and the arrivals are those of the scene loaded.

proc signoff_match_outputs {} {
  set scenes [sta::scenes]
  if {[llength $scenes] != 1} {
    error "signoff_match: one scene expected, found [llength $scenes]"
  }

  # Delays as the timer holds them
  close [file tempfile written]
  write_sdc -digits 6 $written
  set stream [open $written r]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  file delete $written

  set entries {}
  foreach line [split $text \n] {
    if {![string match "set_output_delay *-reference_pin *" $line]} {
      continue
    }
    set pattern {^set_output_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{([^\}]+)\}\]((?:\s+-\w+)*)\s+-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]\s+\[get_ports\s+\{([^\}]+)\}\]\s*$}
    if {![regexp $pattern $line -> value clock flags reference port]} {
      error "signoff_match: cannot read '$line'"
    }
    set flags [string trim $flags]
    foreach flag $flags {
      if {$flag ni {-clock_fall -rise -fall -max -min -add_delay}} {
        error "signoff_match: unknown option $flag in '$line'"
      }
    }
    dict lappend entries $port [list $value $clock $flags $reference]
  }

  # Same budgets against the clock alone
  set replaced 0
  dict for {port list} $entries {
    set edges [lsort -unique [lmap entry $list {
      list [lindex $entry 1] {*}[lsearch -inline -all -exact [lindex $entry 2] -clock_fall]
    }]]
    foreach edge $edges {
      lassign $edge clock fall
      unset_output_delay -clock [get_clocks $clock] {*}$fall [get_ports $port]
    }
    foreach entry $list {
      lassign $entry value clock flags reference
      set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
      set sides {}
      set kept {}
      foreach flag $flags {
        switch -- $flag {
          -max - -min                 { lappend sides [string range $flag 1 end] }
          -clock_fall - -rise - -fall { lappend kept $flag }
        }
      }
      if {$sides eq ""} {
        set sides {max min}
      }
      foreach side $sides {
        set arrival [get_property [get_pins $reference] arrival_${side}_$edge]
        if {$arrival eq "" || ![string is double $arrival]} {
          error "signoff_match: no clock arrival at $reference"
        }
        set_output_delay -clock [get_clocks $clock] {*}$kept -$side -add_delay \
          [expr {$value - $arrival}] [get_ports $port]
      }
      incr replaced
    }
  }
  puts "signoff_match: [dict size $entries] outputs, $replaced delays against the clock alone"
  return $replaced
}

signoff_match_outputs
