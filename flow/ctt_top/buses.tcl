# --------------------------------------------------------------------------
# buses.tcl
# Routed length, layers and repeaters of each top-level bus
# --------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/bus_list.tcl

load_stage [env_or PNR_BUSES_FROM final]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out_dir [stage_dir buses]
file mkdir $out_dir

proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

proc bus_iterms {patterns} {
  set found {}
  foreach pattern $patterns {
    set cut [string last / $pattern]
    set inst_pattern [string range $pattern 0 [expr {$cut - 1}]]
    set pin_pattern  [string range $pattern [expr {$cut + 1}] end]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $inst_pattern [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match $pin_pattern [[$iterm getMTerm] getName]]
            && [[$iterm getMTerm] getSigType] ni {POWER GROUND CLOCK}} {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

# Nets and repeaters from a pin to the register or logic at the far end:
# forward from a driver, backward from a load
proc trace_bus_pin {iterm nets_name repeaters_name ends_name} {
  upvar 1 $nets_name nets $repeaters_name repeaters $ends_name ends
  set queue [list [list [$iterm getNet] [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net direction
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$direction eq "forward" && [$other isInputSignal] && $other ne $iterm} {
        if {[is_repeater $inst]} {
          dict set repeaters [$inst getName] 1
          lappend queue [list [[$inst findITerm Y] getNet] forward]
        } else {
          dict set ends [$inst getName] [[$inst getMaster] getName]
        }
      } elseif {$direction eq "backward" && [$other isOutputSignal]} {
        if {[is_repeater $inst]} {
          dict set repeaters [$inst getName] 1
          lappend queue [list [[$inst findITerm A] getNet] backward]
        } else {
          dict set ends [$inst getName] [[$inst getMaster] getName]
        }
      }
    }
  }
}

proc wire_by_layer {net lengths_name} {
  upvar 1 $lengths_name lengths
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set width  [expr {[$shape xMax] - [$shape xMin]}]
    set height [expr {[$shape yMax] - [$shape yMin]}]
    dict incr lengths [[$shape getTechLayer] getName] [expr {max($width, $height) - min($width, $height)}]
  }
}

set stream [open $out_dir/routes.txt w]
puts $stream [format "%-14s %5s %6s %10s %10s %9s %6s  %s" bus pins nets length_um longest_um repeaters ends layers_um]
foreach {name patterns} $top_buses {
  set iterms [bus_iterms $patterns]
  set nets {}
  set repeaters {}
  set ends {}
  foreach iterm $iterms {
    trace_bus_pin $iterm nets repeaters ends
  }
  set lengths {}
  set longest 0
  dict for {net_name net} $nets {
    set before [expr {[dict size $lengths] ? [tcl::mathop::+ {*}[dict values $lengths]] : 0}]
    wire_by_layer $net lengths
    set after [expr {[dict size $lengths] ? [tcl::mathop::+ {*}[dict values $lengths]] : 0}]
    set longest [expr {max($longest, $after - $before)}]
  }
  set total [expr {[dict size $lengths] ? [tcl::mathop::+ {*}[dict values $lengths]] : 0}]
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend layers [format "%s:%.0f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
  }
  set registers 0
  dict for {inst master} $ends {
    if {[regexp {^(S?DFF|SDF|DHL|DLL|ASYNC)} $master] || [string match ctt_slice $master]} {
      incr registers
    }
  }
  puts $stream [format "%-14s %5d %6d %10.1f %10.1f %9d %6s  %s" $name [llength $iterms] [dict size $nets] \
                  [expr {double($total) / $dbu}] [expr {double($longest) / $dbu}] [dict size $repeaters] \
                  "$registers/[dict size $ends]" [join $layers " "]]
}
close $stream
puts "buses: [expr {[llength $top_buses] / 2}] buses written to $out_dir/routes.txt"

# --------------------------------------------------------------------------
# Top wire over each slice
# --------------------------------------------------------------------------

# Routed wire of every top net within each slice's outline, by layer
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set over {}
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    foreach slice $slices {
      lassign $slice name x0 y0 x1 y1
      set width  [expr {min([$shape xMax], $x1) - max([$shape xMin], $x0)}]
      set height [expr {min([$shape yMax], $y1) - max([$shape yMin], $y0)}]
      if {$width > 0 && $height > 0} {
        dict incr over $name,$layer [expr {max($width, $height)}]
      }
    }
  }
}
set stream [open $out_dir/over_slices.txt w]
puts $stream [format "%-10s %10s %10s %10s" slice M5_um M6_um M7_um]
foreach slice $slices {
  set name [lindex $slice 0]
  set row [list]
  foreach layer {M5 M6 M7} {
    lappend row [expr {[dict exists $over $name,$layer] ? double([dict get $over $name,$layer]) / $dbu : 0.0}]
  }
  puts $stream [format "%-10s %10.1f %10.1f %10.1f" $name {*}$row]
}
close $stream
puts "buses: top wire over the slices written to $out_dir/over_slices.txt"
