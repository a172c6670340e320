# --------------------------------------------------------------------------
# ctt_top_shift.sdc
# Top-level constraints in the shift mode
# --------------------------------------------------------------------------

set ctt_mode shift
source [file join [file dirname [info script]] ctt_top.sdc]
