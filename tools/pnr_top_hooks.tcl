# --------------------------------------------------------------------------
# pnr_top_hooks.tcl
# laypnr settings of the top from the clock tree on
# --------------------------------------------------------------------------

# laypnr buffers nets over and into hardened blocks against crosstalk, which
# no sign-off limit asks for; at a top with long buses over its slices that
# costs thousands of buffers and overflows the channels, so it is turned off
set_signoff_parts -noise_cures 0
