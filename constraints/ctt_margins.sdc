# --------------------------------------------------------------------------
# ctt_margins.sdc
# Uncertainty, derates and slew limits of both levels
# --------------------------------------------------------------------------

# Uncertainty
set_clock_uncertainty -setup 36 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_ring}]

# Derates on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, so their arcs get 10% either way
foreach macro $typical_only_macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# Slew limits
set_max_transition 200 [current_design]

# The kit's clock-pin limit of 60 ps holds on every clock path at every
# corner, and the trees are built to meet it at the slow one
set_max_transition -clock_path 60 [get_clocks {clk_core clk_ring}]
