# --------------------------------------------------------------------------
# ctt_top.toml
# Sign-off configuration of the tracker top level
# --------------------------------------------------------------------------

include = "signoff/ctt_top.limits.toml"
design  = "designs/ctt_top.json"

# The top holds four slices and about 55,000 cells of its own: every tool
# gets three times its usual time
patience = 3

[files]
synth = "build/ctt_top/synth/ctt_top.v"
def   = "build/ctt_top/final/ctt_top.def"
gds   = "build/ctt_top/final/ctt_top.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ctt_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctt_top_shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "ctt_slice"
lef  = "build/ctt_slice/views/ctt_slice.lef"
gds  = "build/ctt_slice/final/ctt_slice.gds"
lib  = { slow = "build/ctt_slice/views/ctt_slice_slow.lib", fast = "build/ctt_slice/views/ctt_slice_fast.lib", typical = "build/ctt_slice/views/ctt_slice_typical.lib" }

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ==========================================================================
# Clocks and port budgets
# ==========================================================================

# clk_ring and the shift clocks have no locked uncertainty: they take the
# core clock's, the tighter choice.

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.008, 0.036]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# ==========================================================================
# Netlist
# ==========================================================================

[[allow]]
what   = "constant_output"
names  = [
  "cpl_data[32]", "cpl_data[33]", "cpl_data[34]", "cpl_data[35]", "cpl_data[36]", "cpl_data[37]",
  "cpl_data[38]", "cpl_data[39]", "cpl_data[40]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]",
  "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]", "cpl_data[49]",
  "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]",
  "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]",
  "cpl_data[62]", "cpl_data[63]", "cpl_data[112]",
]
reason = "DW1 of the completion entry is zero, and the phase tag is left at zero for the host queue manager to set (datasheet section 3.6)"

# ==========================================================================
# Crossings
# ==========================================================================

# Resets: each raw reset reaches only the clear pins of its synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous resets, each synchronized once into each clock domain by u_reset_dist"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "in shift mode scan_mode holds the reset synchronizers released, so the resets come from the scan chains"

# Control ring node 0: a toggle handshake between clk_ring and clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ack_toggle", "u_ring_node.req_toggle"]
reason = "request and acknowledge toggles, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.command", "u_ring_node.data"]
reason = "the ring holds command and write data from its request toggle until the acknowledge, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.read_hold"]
to     = ["u_ring_node.data"]
reason = "the core holds the read data from its acknowledge toggle on, and the ring takes it only on the synchronized acknowledge"

# ==========================================================================
# Supply
# ==========================================================================

# Bumps of 16 um stand in two rows 57 um apart (y 28.5 and 85.5), each
# rail's over every other of its M9 straps, 43.2 um apart. The feed points
# are four points on the strap under each pad.
[power]
sources.VDD = [
  ["M9", 4.54, 22.50], ["M9", 4.54, 26.50], ["M9", 4.54, 30.50], ["M9", 4.54, 34.50],
  ["M9", 47.74, 22.50], ["M9", 47.74, 26.50], ["M9", 47.74, 30.50], ["M9", 47.74, 34.50],
  ["M9", 90.94, 22.50], ["M9", 90.94, 26.50], ["M9", 90.94, 30.50], ["M9", 90.94, 34.50],
  ["M9", 134.14, 22.50], ["M9", 134.14, 26.50], ["M9", 134.14, 30.50], ["M9", 134.14, 34.50],
  ["M9", 177.34, 22.50], ["M9", 177.34, 26.50], ["M9", 177.34, 30.50], ["M9", 177.34, 34.50],
  ["M9", 220.54, 22.50], ["M9", 220.54, 26.50], ["M9", 220.54, 30.50], ["M9", 220.54, 34.50],
  ["M9", 263.74, 22.50], ["M9", 263.74, 26.50], ["M9", 263.74, 30.50], ["M9", 263.74, 34.50],
  ["M9", 306.94, 22.50], ["M9", 306.94, 26.50], ["M9", 306.94, 30.50], ["M9", 306.94, 34.50],
  ["M9", 350.14, 22.50], ["M9", 350.14, 26.50], ["M9", 350.14, 30.50], ["M9", 350.14, 34.50],
  ["M9", 393.34, 22.50], ["M9", 393.34, 26.50], ["M9", 393.34, 30.50], ["M9", 393.34, 34.50],
  ["M9", 436.54, 22.50], ["M9", 436.54, 26.50], ["M9", 436.54, 30.50], ["M9", 436.54, 34.50],
  ["M9", 479.74, 22.50], ["M9", 479.74, 26.50], ["M9", 479.74, 30.50], ["M9", 479.74, 34.50],
  ["M9", 522.94, 22.50], ["M9", 522.94, 26.50], ["M9", 522.94, 30.50], ["M9", 522.94, 34.50],
  ["M9", 566.14, 22.50], ["M9", 566.14, 26.50], ["M9", 566.14, 30.50], ["M9", 566.14, 34.50],
  ["M9", 4.54, 79.50], ["M9", 4.54, 83.50], ["M9", 4.54, 87.50], ["M9", 4.54, 91.50],
  ["M9", 47.74, 79.50], ["M9", 47.74, 83.50], ["M9", 47.74, 87.50], ["M9", 47.74, 91.50],
  ["M9", 90.94, 79.50], ["M9", 90.94, 83.50], ["M9", 90.94, 87.50], ["M9", 90.94, 91.50],
  ["M9", 134.14, 79.50], ["M9", 134.14, 83.50], ["M9", 134.14, 87.50], ["M9", 134.14, 91.50],
  ["M9", 177.34, 79.50], ["M9", 177.34, 83.50], ["M9", 177.34, 87.50], ["M9", 177.34, 91.50],
  ["M9", 220.54, 79.50], ["M9", 220.54, 83.50], ["M9", 220.54, 87.50], ["M9", 220.54, 91.50],
  ["M9", 263.74, 79.50], ["M9", 263.74, 83.50], ["M9", 263.74, 87.50], ["M9", 263.74, 91.50],
  ["M9", 306.94, 79.50], ["M9", 306.94, 83.50], ["M9", 306.94, 87.50], ["M9", 306.94, 91.50],
  ["M9", 350.14, 79.50], ["M9", 350.14, 83.50], ["M9", 350.14, 87.50], ["M9", 350.14, 91.50],
  ["M9", 393.34, 79.50], ["M9", 393.34, 83.50], ["M9", 393.34, 87.50], ["M9", 393.34, 91.50],
  ["M9", 436.54, 79.50], ["M9", 436.54, 83.50], ["M9", 436.54, 87.50], ["M9", 436.54, 91.50],
  ["M9", 479.74, 79.50], ["M9", 479.74, 83.50], ["M9", 479.74, 87.50], ["M9", 479.74, 91.50],
  ["M9", 522.94, 79.50], ["M9", 522.94, 83.50], ["M9", 522.94, 87.50], ["M9", 522.94, 91.50],
  ["M9", 566.14, 79.50], ["M9", 566.14, 83.50], ["M9", 566.14, 87.50], ["M9", 566.14, 91.50],
]
sources.VSS = [
  ["M9", 28.74, 22.50], ["M9", 28.74, 26.50], ["M9", 28.74, 30.50], ["M9", 28.74, 34.50],
  ["M9", 71.94, 22.50], ["M9", 71.94, 26.50], ["M9", 71.94, 30.50], ["M9", 71.94, 34.50],
  ["M9", 115.14, 22.50], ["M9", 115.14, 26.50], ["M9", 115.14, 30.50], ["M9", 115.14, 34.50],
  ["M9", 158.34, 22.50], ["M9", 158.34, 26.50], ["M9", 158.34, 30.50], ["M9", 158.34, 34.50],
  ["M9", 201.54, 22.50], ["M9", 201.54, 26.50], ["M9", 201.54, 30.50], ["M9", 201.54, 34.50],
  ["M9", 244.74, 22.50], ["M9", 244.74, 26.50], ["M9", 244.74, 30.50], ["M9", 244.74, 34.50],
  ["M9", 287.94, 22.50], ["M9", 287.94, 26.50], ["M9", 287.94, 30.50], ["M9", 287.94, 34.50],
  ["M9", 331.14, 22.50], ["M9", 331.14, 26.50], ["M9", 331.14, 30.50], ["M9", 331.14, 34.50],
  ["M9", 374.34, 22.50], ["M9", 374.34, 26.50], ["M9", 374.34, 30.50], ["M9", 374.34, 34.50],
  ["M9", 417.54, 22.50], ["M9", 417.54, 26.50], ["M9", 417.54, 30.50], ["M9", 417.54, 34.50],
  ["M9", 460.74, 22.50], ["M9", 460.74, 26.50], ["M9", 460.74, 30.50], ["M9", 460.74, 34.50],
  ["M9", 503.94, 22.50], ["M9", 503.94, 26.50], ["M9", 503.94, 30.50], ["M9", 503.94, 34.50],
  ["M9", 547.14, 22.50], ["M9", 547.14, 26.50], ["M9", 547.14, 30.50], ["M9", 547.14, 34.50],
  ["M9", 28.74, 79.50], ["M9", 28.74, 83.50], ["M9", 28.74, 87.50], ["M9", 28.74, 91.50],
  ["M9", 71.94, 79.50], ["M9", 71.94, 83.50], ["M9", 71.94, 87.50], ["M9", 71.94, 91.50],
  ["M9", 115.14, 79.50], ["M9", 115.14, 83.50], ["M9", 115.14, 87.50], ["M9", 115.14, 91.50],
  ["M9", 158.34, 79.50], ["M9", 158.34, 83.50], ["M9", 158.34, 87.50], ["M9", 158.34, 91.50],
  ["M9", 201.54, 79.50], ["M9", 201.54, 83.50], ["M9", 201.54, 87.50], ["M9", 201.54, 91.50],
  ["M9", 244.74, 79.50], ["M9", 244.74, 83.50], ["M9", 244.74, 87.50], ["M9", 244.74, 91.50],
  ["M9", 287.94, 79.50], ["M9", 287.94, 83.50], ["M9", 287.94, 87.50], ["M9", 287.94, 91.50],
  ["M9", 331.14, 79.50], ["M9", 331.14, 83.50], ["M9", 331.14, 87.50], ["M9", 331.14, 91.50],
  ["M9", 374.34, 79.50], ["M9", 374.34, 83.50], ["M9", 374.34, 87.50], ["M9", 374.34, 91.50],
  ["M9", 417.54, 79.50], ["M9", 417.54, 83.50], ["M9", 417.54, 87.50], ["M9", 417.54, 91.50],
  ["M9", 460.74, 79.50], ["M9", 460.74, 83.50], ["M9", 460.74, 87.50], ["M9", 460.74, 91.50],
  ["M9", 503.94, 79.50], ["M9", 503.94, 83.50], ["M9", 503.94, 87.50], ["M9", 503.94, 91.50],
  ["M9", 547.14, 79.50], ["M9", 547.14, 83.50], ["M9", 547.14, 87.50], ["M9", 547.14, 91.50],
]
