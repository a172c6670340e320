# --------------------------------------------------------------------------
# ctt_top.toml
# Sign-off configuration of the tracker top level
# --------------------------------------------------------------------------

include = "signoff/ctt_top.limits.toml"
design  = "designs/ctt_top.json"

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
