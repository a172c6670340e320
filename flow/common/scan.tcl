# --------------------------------------------------------------------------
# scan.tcl
# Scan flop swap, chain stitching and clock tracing
# --------------------------------------------------------------------------

# Flop masters and their scan twins. SDFH has only QN, so every chain
# inverts from one flop to the next.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
    return SDFH${size}_$suffix
  }
  return ""
}

proc is_scan_master {master_name} {
  return [regexp {^SDF[HL]x[1-4]_ASAP7} $master_name]
}

proc is_flop_master {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc is_async_flop_master {master_name} {
  return [regexp {^DFFASR} $master_name]
}

proc net_driver {net} {
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock
# gates; empty when the clock comes from anything else.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc flop_clock_root {inst} {
  return [clock_root [$inst findITerm CLK]]
}

proc flop_output {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# First stages of synchronizers: a flop named so inside a synchronizer, a
# flop whose data comes from a flop of another clock through buffers or
# inverters alone, or an asynchronous flop whose data is a tie cell. These
# stay off the chains.
proc synchronizer_first_stages {} {
  set block [ord::get_db_block]
  set stages {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_flop_master $master]} {
      continue
    }
    if {[string match $::sync_first_pattern [$inst getName]]} {
      lappend stages $inst
      continue
    }
    set driver [net_driver [[$inst findITerm D] getNet]]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      continue
    }
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    while {[regexp {^(BUF|HB|INV)} $source_master]} {
      set driver [net_driver [[$source findITerm A] getNet]]
      if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
        break
      }
      set source [$driver getInst]
      set source_master [[$source getMaster] getName]
    }
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      continue
    }
    if {[regexp {^TIE} $source_master] && [is_async_flop_master $master]} {
      lappend stages $inst
    } elseif {[is_flop_master $source_master]
              && [flop_clock_root $source] ne [flop_clock_root $inst]} {
      lappend stages $inst
    }
  }
  return $stages
}

# Area of the standard cells once every flop has its scan twin
proc scan_cell_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set skip {}
  foreach inst [synchronizer_first_stages] {
    dict set skip [$inst getName] 1
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![dict exists $skip [$inst getName]]} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The twins have more pins, which swapMaster refuses: make the new cell
# under the old name and wire it alike
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Swap every flop but the synchronizers' first stages for its scan twin,
# and hold every scan enable on the scan_en port. Flops with an
# asynchronous reset have no twin and get a scan mux ahead of D.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set skip {}
  foreach inst [synchronizer_first_stages] {
    dict set skip [$inst getName] 1
  }
  set swapped 0
  set muxed 0
  set enable_low ""
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $skip [$inst getName]]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin ne ""} {
      set inst [replace_master $inst [$db findMaster $twin]]
      [$inst findITerm SE] connect $enable
      incr swapped
    } elseif {[is_async_flop_master $master_name]} {
      if {$enable_low eq ""} {
        set enable_low [odb::dbNet_create $block scan_en_low]
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
        [$inverter findITerm A] connect $enable
        [$inverter findITerm Y] connect $enable_low
      }
      set name [$inst getName]
      set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] ${name}_scan_mux]
      set data [odb::dbNet_create $block ${name}_scan_d]
      set functional [[$inst findITerm D] getNet]
      [$inst findITerm D] disconnect
      [$inst findITerm D] connect $data
      [$mux findITerm Y] connect $data
      [$mux findITerm A1] connect $enable_low
      [$mux findITerm A2] connect $functional
      [$mux findITerm B1] connect $enable
      incr muxed
    }
  }
  puts "scan: $swapped flops swapped, $muxed muxed, [dict size $skip] synchronizer first stages left off"
}

# Scan data input of a chain element: SI of a twin, B2 of a scan mux
proc scan_data_input {inst} {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set block [ord::get_db_block]
  set mux [$block findInst [$inst getName]_scan_mux]
  if {$mux ne "NULL"} {
    return [$mux findITerm B2]
  }
  return ""
}

proc scan_elements {} {
  set block [ord::get_db_block]
  set elements {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_scan_master $master_name]} {
      lappend elements $inst
    } elseif {[is_async_flop_master $master_name]
              && [$block findInst [$inst getName]_scan_mux] ne "NULL"} {
      lappend elements $inst
    }
  }
  return $elements
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points {x y item} in the order of a snake up and down columns of the
# given width, west to east
proc snake_order {points column_width} {
  set x_low [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set column [expr {int(($x - $x_low) / $column_width)}]
    lappend keyed [list $column [expr {$column % 2 == 0 ? $y : -$y}] $item]
  }
  return [lmap point [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $point 2}]
}

# The clock gate that drives a flop's clock pin, or the flop itself where
# its clock comes from no gate
proc scan_gate_group {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && ![string match "*dbBTerm*" $driver]} {
    set gate [$driver getInst]
    if {[regexp {^ICG} [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
  }
  return [$inst getName]
}

# Order flops for short chains: split by x into as many strips as the
# domain has chains, then snake up and down columns of each strip, with an
# even number of columns so that each chain starts and ends at the south.
# The flops behind one clock gate follow each other, placed by the centre
# of their group, so that a shift from one to the next shares the whole
# clock path but its last net; a hop between two gated groups takes their
# two branches apart, and with the early and late derates on over 100 ps
# of tree such hops missed hold by up to 10 ps.
proc scan_order {insts chains column_width} {
  set members [dict create]
  foreach inst $insts {
    dict lappend members [scan_gate_group $inst] $inst
  }
  set points {}
  dict for {group group_insts} $members {
    set sum_x 0
    set sum_y 0
    set own {}
    foreach inst $group_insts {
      lassign [inst_center $inst] x y
      incr sum_x $x
      incr sum_y $y
      lappend own [list $x $y $inst]
    }
    set count [llength $group_insts]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set rank 0
    foreach inst [snake_order $own $column_width] {
      lappend points [list $centre_x $centre_y $group $rank $inst]
      incr rank
    }
  }
  set points [lsort -integer -index 0 $points]
  set total [llength $points]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $points $first $last]
    if {[llength $strip] == 0} {
      lappend ordered {}
      continue
    }
    set x_low [lindex $strip 0 0]
    set x_high [lindex $strip end 0]
    set columns [expr {max(2, 2 * int(ceil(($x_high - $x_low) / (2.0 * $column_width))))}]
    set step [expr {max(1.0, double($x_high - $x_low + 1) / $columns)}]
    set keyed {}
    foreach point $strip {
      lassign $point x y group rank inst
      set column [expr {min($columns - 1, int(($x - $x_low) / $step))}]
      set key [expr {$column % 2 == 0 ? $y : -$y}]
      lappend keyed [list $column $key $group $rank $inst]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set chain_insts {}
    foreach item $keyed {
      lappend chain_insts [lindex $item 4]
    }
    lappend ordered $chain_insts
  }
  return $ordered
}

# Lockup latch, transparent while the launching clock is low, between two
# flops of different clocks
proc scan_lockup {from_inst net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name [$from_inst getName]_lockup
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] $name]
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm CLK] connect [[$from_inst findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  [$latch findITerm Q] connect $out
  lassign [inst_center $from_inst] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

# The scan output ports come tied low from synthesis, through a port
# buffer or straight from a tie cell; hand them the chain's last flop.
proc scan_connect_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  set tie ""
  if {$driver ne "" && ![string match "*dbBTerm*" $driver]} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set input [$inst findITerm A]
      set tie [net_driver [$input getNet]]
      $input disconnect
      $input connect $net
    } elseif {[regexp {^TIE} $master]} {
      set tie $driver
      $bterm disconnect
      $bterm connect $net
    } else {
      error "scan output $port is driven by $master"
    }
  } else {
    $bterm disconnect
    $bterm connect $net
  }
  if {$tie ne "" && ![string match "*dbBTerm*" $tie]} {
    set tie_net [$tie getNet]
    set tie_inst [$tie getInst]
    if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie_inst
      odb::dbNet_destroy $tie_net
    }
  }
}

# Stitch chains by location. domains holds {clock_port chains ...} in the
# order of the scan ports; a flop whose clock is in no domain joins the
# first one, behind a lockup latch.
proc scan_stitch_chains {domains in_format out_format column_width report} {
  set groups {}
  foreach {clock count} $domains {
    dict set groups $clock {}
  }
  set first_domain [lindex $domains 0]
  foreach inst [scan_elements] {
    set root [flop_clock_root $inst]
    if {![dict exists $groups $root]} {
      set root $first_domain
    }
    dict lappend groups $root $inst
  }

  set index 0
  set stream [open $report w]
  puts $stream "# chain port clock length first last"
  foreach {clock count} $domains {
    # Places are in database units. Given in um, as first written, the
    # columns were 6 nm wide, and the top's chains ran 253 mm in all.
    set column_dbu [expr {$column_width * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach chain [scan_order [dict get $groups $clock] $count $column_dbu] {
      set in_port [format $in_format $index]
      set out_port [format $out_format $index]
      set net [port_net $in_port]
      set previous ""
      foreach inst $chain {
        if {$previous ne "" && [flop_clock_root $previous] ne [flop_clock_root $inst]} {
          set net [scan_lockup $previous $net]
        }
        set input [scan_data_input $inst]
        $input disconnect
        $input connect $net
        set net [[flop_output $inst] getNet]
        set previous $inst
      }
      scan_connect_output $out_port $net
      puts $stream [format "%d %s %s %d %s %s" $index $in_port $clock [llength $chain] \
                      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      foreach inst $chain {
        puts $stream "  [$inst getName]"
      }
      incr index
    }
  }
  close $stream
  puts "scan: $index chains stitched, see $report"
}

# Setup repair with the scan controls held at 0, as sign-off's func mode
# holds them. Left free, scan_en is timed as data at the core's period to
# 13,000 scan enables over the whole top, and setup repair put in 3,700
# buffers for it, which the shift mode, with its 10 ns, never needs.
proc repair_setup_scan_off {ports margin} {
  set held [get_ports $ports]
  set_case_analysis 0 $held
  repair_timing -setup -setup_margin $margin
  unset_case_analysis $held
}
