# --------------------------------------------------------------------------
# ctt_top_func.sdc
# Top-level constraints in the func mode
# --------------------------------------------------------------------------

set ctt_mode func
source [file join [file dirname [info script]] ctt_top.sdc]
