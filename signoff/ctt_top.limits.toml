# --------------------------------------------------------------------------
# ctt_top.limits.toml
# Sign-off limits of the tracker top level
# --------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 30000                  # twice the planned 15,000 of the top logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
macro_mw.fakeram7_64x256 = 3.0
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

# West edge events and responses
[[timing.port]]
name = "net_*"
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# East edge completions and aborts
[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "abort_*"
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# North edge control ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Sustained event rate
[[goal]]
figure = "bench_events_per_kcycle"
min = 1980

# Ingress to egress latency
[[goal]]
figure = "bench_latency_max_cycles"
max = 12

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

# Outline at RTL freeze: 570.240 x 113.940 um, slices at 53% starting
# utilization and a 5:1 die; the neighbours place against it
[[goal]]
figure = "die_area_um2"
max = 64975
