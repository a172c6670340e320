# --------------------------------------------------------------------------
# ctt_slice.limits.toml
# Sign-off limits of the tracker slice
# --------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 44000                  # twice the planned 22,000 of one slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M6"               # slices route M1 to M6
top_supply_layer = "M6"        # M7 belongs to the top over the slices

[power]
macro_mw.fakeregfile_128x64 = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.205
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# Outline at RTL freeze: 88.128 x 89.640 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7900
