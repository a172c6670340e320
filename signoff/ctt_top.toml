# --------------------------------------------------------------------------
# ctt_top.toml
# Sign-off configuration of the tracker top level
# --------------------------------------------------------------------------

include = ["signoff/ctt_top.limits.toml", "signoff/ctt_top_common.toml"]
design  = "designs/ctt_top.json"

# The top holds four slices and about 55,000 cells of its own: every tool
# gets three times its usual time
patience = 3

[files]
synth = "build/ctt_top/synth/ctt_top.v"
def   = "build/ctt_top/final/ctt_top.def"
gds   = "build/ctt_top/final/ctt_top.gds"

# ==========================================================================
# Slice
# ==========================================================================

[[macro]]
name   = "ctt_slice"
lef    = "build/ctt_slice/views/ctt_slice.lef"
gds    = "build/ctt_slice/final/ctt_slice.gds"
lib    = { slow = "build/ctt_slice/views/ctt_slice_slow.lib", fast = "build/ctt_slice/views/ctt_slice_fast.lib", typical = "build/ctt_slice/views/ctt_slice_typical.lib" }
report = "build/signoff/ctt_slice/report.json"
