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
start  = "build/ctt_slice/final/ctt_slice.def"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "the patch drives the 32 read-data registers of u_ring_node from new cones that add DUPLICATES, and takes off the cells of their old cones, repair buffers among them, once nothing else reads them (build/ctt_slice/patch/removed.txt)"
# Begin of the cells that the patch removes, written by scripts/frozen_except.py
except = [
  "_7252_", "rebuffer1751", "rebuffer1752", "rebuffer306",
  "rebuffer387", "u_ring_node._570_", "u_ring_node._571_", "u_ring_node._572_",
  "u_ring_node._573_", "u_ring_node._574_", "u_ring_node._575_", "u_ring_node._576_",
  "u_ring_node._577_", "u_ring_node._578_", "u_ring_node._579_", "u_ring_node._580_",
  "u_ring_node._581_", "u_ring_node._582_", "u_ring_node._583_", "u_ring_node._584_",
  "u_ring_node._585_", "u_ring_node._586_", "u_ring_node._587_", "u_ring_node._588_",
  "u_ring_node._589_", "u_ring_node._590_", "u_ring_node._591_", "u_ring_node._592_",
  "u_ring_node._593_", "u_ring_node._594_", "u_ring_node._595_", "u_ring_node._596_",
  "u_ring_node._597_", "u_ring_node._598_", "u_ring_node._599_", "u_ring_node._600_",
  "u_ring_node._601_", "u_ring_node._602_", "u_ring_node._603_", "u_ring_node._604_",
  "u_ring_node._605_", "u_ring_node._606_", "u_ring_node._607_", "u_ring_node._608_",
  "u_ring_node._609_", "u_ring_node._610_", "u_ring_node._611_", "u_ring_node._612_",
  "u_ring_node._613_", "u_ring_node._614_", "u_ring_node._615_", "u_ring_node._616_",
]
# End of the cells that the patch removes

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.command", "u_ring_node.data"]
to     = ["u_regs.scratch", "u_regs.dup_capsules", "u_regs.dup_completions", "u_ring_node.read_hold"]
reason = "the ring holds command and write data from its request toggle until the acknowledge, and the core takes them only on the synchronized request"
