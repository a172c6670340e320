# --------------------------------------------------------------------------
# clock.tcl
# Clock trees and timing repair of the top
# --------------------------------------------------------------------------

source [file dirname [info script]]/stages.tcl
source $flow_dir/common/ports.tcl

# --------------------------------------------------------------------------
# The slices' insertion delay as the tree builder reads it
# --------------------------------------------------------------------------

# The tree builder clocks a hardened block's pin early by the block's
# max_clock_tree_path, the latest of its registers, so that on the
# layouts of a1ae625 the slices' registers ran 40 ps (SS) and 22 ps (FF)
# ahead of the top's, and flat timing, which counts port budgets from the
# mean of all registers, missed hold at the top's scan inputs. For this
# stage the slice's views are copied with that table set to the middle of
# its min_clock_tree_path and max_clock_tree_path tables, 190.7 ps at SS
# against a register mean of 190.4 in the slice's routed layout. Only the
# tree builder reads these tables; the later stages read the views as
# written.
proc write_middle_insertion_view {source target} {
  set in [open $source r]
  set out [open $target w]
  set kind ""
  set table ""
  set low [dict create]
  set changed 0
  while {[gets $in line] >= 0} {
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
      puts $out $line
      continue
    }
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set kind ""
    }
    if {$kind ne "" && [regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table]} {
      puts $out $line
      continue
    }
    if {$kind ne "" && $table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set numbers [split $numbers ,]
      if {$kind eq "min"} {
        dict set low $table $numbers
      } else {
        if {![dict exists $low $table] || [llength [dict get $low $table]] != [llength $numbers]} {
          error "views: no min_clock_tree_path $table ahead of max_clock_tree_path in $source"
        }
        set numbers [lmap a [dict get $low $table] b $numbers {format %.2f [expr {($a + $b) / 2.0}]}]
        incr changed
      }
      puts $out "$head[join $numbers ,]$tail"
      set table ""
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {$changed == 0} {
    error "views: no max_clock_tree_path table in $source"
  }
  puts "clock: $changed max_clock_tree_path tables of [file tail $source] set to the middle"
}

set clock_dir [stage_dir clock]
set tree_views $clock_dir/tree_views
file mkdir $tree_views
foreach corner $timing_corners {
  set name ctt_slice_[corner_name $corner].lib
  write_middle_insertion_view $block_dir(ctt_slice)/$name $tree_views/$name
}
set slice_views $block_dir(ctt_slice)
set block_dir(ctt_slice) $tree_views
read_corner_libraries
set block_dir(ctt_slice) $slice_views

load_stage place
read_sdc $sdc_file
source $flow_dir/common/rc.tcl
set_flow_dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# The memories come off the clock nets first, so that the tree builder does
# not give them a macro tree of their own, clocked well ahead of their
# registers. The slices stay on: their clock pins are sinks whose insertion
# delay comes from the copies of their timing views written above.
set memory_pins {}
foreach pin [macro_clock_pins $clock_ports] {
  set master [[[[ord::get_db_block] findInst [lindex $pin 0]] getMaster] getName]
  if {$master in $macro_masters} {
    lappend memory_pins $pin
  }
}
detach_macro_clocks $memory_pins

# Options of the tree builder come from the make rules (PNR_CTS_ARGS)
set cts_args [env_or PNR_CTS_ARGS ""]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -distance_between_buffers $clock_wire_limit {*}$cts_args

attach_macro_clocks $memory_pins $macro_clock_buffer
raise_memory_clocks $memory_clock_levels

# The raised memory clocks and the trunk span up to 235 um, over which the
# wire alone slows the edge past the limit: long clock wires get repeaters
set cells_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_clock_nets -max_wire_length $clock_wire_limit

# A repeater stands in series with every load past it, the tree's own
# buffers too. On the flow of 8884a3a one BUFx3 on the net of
# clkbuf_8_7_0_clk_core fed two raised memory clocks 46 um away and a
# branch of the tree 38 um away, and that branch's registers came 42 ps
# late at SS (port-register skew 34.6 ps against the datasheet's 30). The
# tree's loads within reach of the net's driver go back ahead of the
# repeater, which keeps the far memory clocks.
proc restore_tree_loads {cells_before reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set feed [[$inst findITerm A] getNet]
    set from [net_driver_centre $feed $dbu]
    if {[llength $from] == 0} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || [string match macro_clock_* [[$iterm getInst] getName]]} {
        continue
      }
      set at [iterm_centre $iterm $dbu]
      set distance [expr {abs([lindex $at 0] - [lindex $from 0]) + abs([lindex $at 1] - [lindex $from 1])}]
      if {$distance <= $reach} {
        $iterm disconnect
        $iterm connect $feed
        incr moved
      }
    }
  }
  puts "clock: $moved tree loads put back ahead of the clock-net repeaters"
}
restore_tree_loads $cells_before $clock_wire_limit
move_cells_off_slices
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $clock_dir/skew_tree.rpt

# --------------------------------------------------------------------------
# Repair behind the tree
# --------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_setup_scan_off $scan_control_ports $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 {*}[env_or PNR_HOLD_ARGS ""]

# Inputs that still meet logic straight from the pin, and outputs that a
# slice drives, get their port buffer here, so that the route lays their
# wires with the rest. Added by the ECO, 215 of them in the west strip left
# its incremental route about 2,000 markers; added at placement, ahead of
# repair, 229 of them and their hold cells filled the west strip, and the
# route left 1,838 markers there.
buffer_input_ports $port_buffer $clock_ports
buffer_block_outputs $port_buffer
move_cells_off_slices
detailed_placement
check_placement -verbose -report_file_name $clock_dir/check_placement.rpt

# Read once more on the legal placement, for the figures
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures $clock_dir
report_slice_clocks $clock_dir
report_stage clock [concat [corner_figures] [placed_figures]]
save_stage clock
