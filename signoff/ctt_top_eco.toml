# --------------------------------------------------------------------------
# ctt_top_eco.toml
# Sign-off configuration of the tracker top level, release 1.2
# --------------------------------------------------------------------------

include = ["signoff/ctt_top.limits.toml", "signoff/ctt_top_common.toml"]
design  = "designs/ctt_top_eco.json"

# The top holds four slices and about 55,000 cells of its own: every tool
# gets three times its usual time
patience = 3

[files]
synth = "build/ctt_top/synth/ctt_top.v"
def   = "build/ctt_top/patch/ctt_top.def"
gds   = "build/ctt_top/patch/ctt_top.gds"

# ==========================================================================
# Frozen layout
# ==========================================================================

[frozen]
start  = "build/ctt_top/final/ctt_top.def"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.2 keeps the top of 1.1 and adds spare cells"

# ==========================================================================
# Slice
# ==========================================================================

# The patched slice of release 1.2, whose own run is ctt_slice_eco
[[macro]]
name   = "ctt_slice"
lef    = "build/ctt_slice/patch/views/ctt_slice.lef"
gds    = "build/ctt_slice/patch/ctt_slice.gds"
lib    = { slow = "build/ctt_slice/patch/views/ctt_slice_slow.lib", fast = "build/ctt_slice/patch/views/ctt_slice_fast.lib", typical = "build/ctt_slice/patch/views/ctt_slice_typical.lib" }
report = "build/signoff/ctt_slice_eco/report.json"
