# --------------------------------------------------------------------------
# ctt_top_metal.toml
# Sign-off configuration of the tracker top level, release 1.3
# --------------------------------------------------------------------------

include = ["signoff/ctt_top.limits.toml", "signoff/ctt_top_common.toml"]
design  = "designs/ctt_top_metal.json"

# The top holds four slices and about 55,000 cells of its own: every tool
# gets three times its usual time
patience = 3

[files]
synth = "build/ctt_top/synth/ctt_top.v"
def   = "build/ctt_top/metal/ctt_top.def"
gds   = "build/ctt_top/metal/ctt_top.gds"

# ==========================================================================
# Frozen layout
# ==========================================================================

[frozen]
start  = "build/ctt_top/patch/ctt_top.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.3 keeps the top of 1.2 and reads the rewired slice"

# ==========================================================================
# Slice
# ==========================================================================

# The rewired slice of release 1.3, whose own run is ctt_slice_metal
[[macro]]
name   = "ctt_slice"
lef    = "build/ctt_slice/metal/views/ctt_slice.lef"
gds    = "build/ctt_slice/metal/ctt_slice.gds"
lib    = { slow = "build/ctt_slice/metal/views/ctt_slice_slow.lib", fast = "build/ctt_slice/metal/views/ctt_slice_fast.lib", typical = "build/ctt_slice/metal/views/ctt_slice_typical.lib" }
report = "build/signoff/ctt_slice_metal/report.json"
