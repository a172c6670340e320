# --------------------------------------------------------------------------
# ctt_slice.toml
# Sign-off configuration of the tracker slice
# --------------------------------------------------------------------------

include = ["signoff/ctt_slice.limits.toml", "signoff/ctt_slice_common.toml"]
design  = "designs/ctt_slice.json"

# The layout's folder; another layout of the same netlist is judged with
# -D layout=FOLDER
[vars]
layout = "build/ctt_slice"

[files]
synth = "build/ctt_slice/synth/ctt_slice.v"
def   = "$layout/final/ctt_slice.def"
gds   = "$layout/final/ctt_slice.gds"

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.command", "u_ring_node.data"]
to     = ["u_regs.scratch", "u_regs.dup_capsules", "u_regs.dup_completions", "u_ring_node.read_hold"]
reason = "the ring holds command and write data from its request toggle until the acknowledge, and the core takes them only on the synchronized request"
