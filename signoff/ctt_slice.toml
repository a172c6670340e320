# --------------------------------------------------------------------------
# ctt_slice.toml
# Sign-off configuration of the tracker slice
# --------------------------------------------------------------------------

include = "signoff/ctt_slice.limits.toml"
design  = "designs/ctt_slice.json"

[files]
synth = "build/ctt_slice/synth/ctt_slice.v"
def   = "build/ctt_slice/final/ctt_slice.def"
gds   = "build/ctt_slice/final/ctt_slice.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ctt_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctt_slice_shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The top's wheel memory, for the bench that tests the slice in place
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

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
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [-0.04, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [-0.04, 1.6]

[[timing.port]]
name = "scan_*[3]"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [-0.04, 1.6]

[[timing.port]]
name = "net_in_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "host_in_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "*_rsp_credit"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "timeout_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "arm_slot"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "slice_id"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.04, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "static"
from   = ["slice_id"]
reason = "tied to a constant by the top at each position, so it never changes"
