# --------------------------------------------------------------------------
# ctt_slice_eco.toml
# Sign-off configuration of the tracker slice, release 1.2
# --------------------------------------------------------------------------

include = ["signoff/ctt_slice.limits.toml", "signoff/ctt_slice_common.toml"]
design  = "designs/ctt_slice_eco.json"

# The patched layout's folder
[vars]
layout = "build/ctt_slice/patch"

# The patched layout is proved against the synthesized netlist of the
# patched RTL
[files]
synth = "build/ctt_slice/resynth/ctt_slice.v"
def   = "$layout/ctt_slice.def"
gds   = "$layout/ctt_slice.gds"

# ==========================================================================
# Frozen layout
# ==========================================================================

[frozen]
start  = "build/ctt_slice/final/ctt_slice.odb"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.2 adds the DUPLICATES register to the routed 1.1 slice by a functional ECO"

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.command", "u_ring_node.data"]
to     = ["u_regs.scratch", "u_regs.dup_capsules", "u_regs.dup_completions", "u_ring_node.read_hold"]
reason = "the ring holds command and write data from its request toggle until the acknowledge, and the core takes them only on the synchronized request"
