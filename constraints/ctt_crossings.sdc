# --------------------------------------------------------------------------
# ctt_crossings.sdc
# Bounds on the crossings between clk_core and clk_ring
# --------------------------------------------------------------------------

# The two clocks are asynchronous. Every crossing enters a two-flop
# synchronizer or is data held still by a toggle handshake, so the path is
# bounded to one core period of the mode from launch to capture, whatever the
# trees add.
set crossing_bound $core_period

# Core to ring: toggles and held data must settle within one core period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Core to ring: hold between unrelated edges is met by the synchronizers
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Ring to core: toggles and held data must settle within one core period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring to core: hold between unrelated edges is met by the synchronizers
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
