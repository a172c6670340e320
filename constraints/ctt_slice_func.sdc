# --------------------------------------------------------------------------
# ctt_slice_func.sdc
# Slice constraints in the func mode
# --------------------------------------------------------------------------

set ctt_mode func
source [file join [file dirname [info script]] ctt_slice.sdc]
