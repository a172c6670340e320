# --------------------------------------------------------------------------
# ports.tcl
# Buffers between ports and logic
# --------------------------------------------------------------------------

# Every input but the clocks that reaches anything other than a buffer, a
# delay cell or an inverter gets a buffer of its own beside the pin, kept
# from repair. A delay cell that hold repair put on the pin's net is a
# buffer too: counted as logic, 106 top inputs got a second port buffer in
# the ECO.
proc buffer_input_ports {buffer_master skip_ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}
        || $name in $skip_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                       [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set buffer [insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects [get_ports $name]] \
                  -location $location -buffer_name port_buffer_$count -net_name port_net_$count]
    set_dont_touch $buffer
    incr count
  }
  puts "ports: $count inputs buffered"
}

# An output driven straight from a block's pin gets a buffer beside its
# port, so that the port's load is the top's own cell
proc buffer_block_outputs {buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set from_block 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set from_block 1
      }
    }
    if {!$from_block} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                       [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set buffer [insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects [get_ports [$bterm getName]]] \
                  -location $location -buffer_name output_buffer_$count -net_name output_net_$count]
    set_dont_touch $buffer
    incr count
  }
  puts "ports: $count outputs from block pins buffered"
}
