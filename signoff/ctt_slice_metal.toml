# --------------------------------------------------------------------------
# ctt_slice_metal.toml
# Sign-off configuration of the tracker slice, release 1.3
# --------------------------------------------------------------------------

include = ["signoff/ctt_slice.limits.toml", "signoff/ctt_slice_common.toml"]
design  = "designs/ctt_slice_metal.json"

# The metal-only stage's folder
[vars]
layout = "build/ctt_slice/metal"

# The rewired layout is proved against the synthesized netlist of the
# release 1.3 RTL
[files]
synth = "build/ctt_slice/synth_1_3/ctt_slice.v"
def   = "$layout/ctt_slice.def"
gds   = "$layout/ctt_slice.gds"

# ==========================================================================
# Frozen layout
# ==========================================================================

[frozen]
start  = "build/ctt_slice/patch/ctt_slice.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.3 builds the per-half clear of DUPLICATES from the spare cells of the 1.2 slice by rewiring alone"

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.command", "u_ring_node.data"]
to     = ["u_regs.scratch", "u_regs.dup_capsules", "u_regs.dup_completions", "u_ring_node.read_hold"]
reason = "the ring holds command and write data from its request toggle until the acknowledge, and the core takes them only on the synchronized request"
