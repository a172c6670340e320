# --------------------------------------------------------------------------
# wrapper.sdc
# Clocks and port budgets around one tracker instance
# --------------------------------------------------------------------------

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk_core -period 1205 [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]

# ==========================================================================
# Port budgets
# ==========================================================================

# Bit 3 of each group of four scan bits is a ring chain
set core_scan_in  {}
set core_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
for {set bit 0} {$bit < 20} {incr bit} {
  if {$bit % 4 == 3} {
    lappend ring_scan_in  "scan_in\[$bit\]"
    lappend ring_scan_out "scan_out\[$bit\]"
  } else {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
  }
}

# clk_core; the scan controls have 400 ps (integration notes, section 8),
# as the tracker's own constraints give them
set core_in  [get_ports [concat {net_valid net_data* host_valid host_data* cpl_ready abort_ready} \
                           $core_scan_in]]
set core_out [get_ports [concat {net_ready host_ready net_rsp_* host_rsp_*} \
                           {cpl_valid cpl_data* abort_valid abort_data*} $core_scan_out]]
set_input_delay  540 -clock clk_core $core_in
set_input_delay  400 -clock clk_core [get_ports {scan_en scan_mode}]
set_output_delay 600 -clock clk_core $core_out

# clk_ring
set ring_in  [get_ports [concat {ring_in_*} $ring_scan_in]]
set ring_out [get_ports [concat {ring_out_*} $ring_scan_out]]
set_input_delay  1600 -clock clk_ring $ring_in
set_output_delay 1600 -clock clk_ring $ring_out

# The resets are asynchronous; as in the tracker's own constraints they get
# a delay of 0 against their clock only so that every input is constrained
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]

# ==========================================================================
# Crossings
# ==========================================================================

# The model's crossings have no common period here; the tracker's own
# constraints bound them
set_clock_groups -asynchronous -group clk_core -group clk_ring
