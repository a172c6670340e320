# --------------------------------------------------------------------------
# check.tcl
# Constraint, macro and supply checks of the placed slice
# --------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_libraries_liberty SS
load_stage place
set check_dir [stage_dir check]
set problems {}

# Constraints: the warnings of read_sdc name what matched nothing. The
# constraints are read with scan held off, as in the func mode of sign-off.
unset ::env(CTT_SCAN_FREE)
set sdc_log $check_dir/read_sdc.log
log_begin $sdc_log
read_sdc $sdc_file
log_end
set stream [open $sdc_log r]
set unmatched [regexp -all -line -- {(not found|matches nothing|no such|cannot find)} [read $stream]]
close $stream
if {$unmatched > 0} {
  lappend problems "constraints: $unmatched lines of $sdc_log name nothing in the design"
}

# Unconstrained endpoints
source $flow_dir/common/rc.tcl
estimate_parasitics -placement
set setup_report $check_dir/check_setup.rpt
log_begin $setup_report
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
log_end
set stream [open $setup_report r]
set setup_text [read $stream]
close $stream
# The spare flops' clocks are tied low until a change uses them, so a block
# of unclocked pins that names only spare flops is expected
set warned 0
set spare_block 0
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.} $line]} {
    set spare_block 1
  } elseif {[regexp {^Warning: There (is|are) [0-9]+} $line]} {
    set spare_block 0
    set warned 1
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {!$spare_block || ![regexp {^spare_\d+_\d+/CLK$} $pin]} {
      set warned 1
    }
  }
}
if {$warned} {
  lappend problems "timing: check_setup reports unclocked or unconstrained points ($setup_report)"
}

# Macros: placed, fixed, inside the core and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend problems "macro [$inst getName]: not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro [$inst getName]: outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose -report_file_name $check_dir/check_placement.rpt} message]} {
  lappend problems "placement: $message"
}

# Supplies: every power and ground pin on a net, and each net in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend problems "supply: $open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $check_dir/grid_$net.rpt} message]} {
    lappend problems "supply: $net is not one connected grid ($message)"
  }
}

# Verdict
set stream [open $check_dir/summary.txt w]
puts $stream "macros checked:        [llength $macros]"
puts $stream "unmatched constraints: $unmatched"
puts $stream "open supply pins:      $open_supplies"
foreach problem $problems {
  puts $stream "FAIL $problem"
}
close $stream
foreach problem $problems {
  puts "FAIL $problem"
}
if {[llength $problems] > 0} {
  exit 1
}
puts "placed slice checks: constraints, endpoints, macros and supplies are clean"
