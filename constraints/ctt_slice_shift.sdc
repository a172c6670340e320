# --------------------------------------------------------------------------
# ctt_slice_shift.sdc
# Slice constraints in the shift mode
# --------------------------------------------------------------------------

set ctt_mode shift
source [file join [file dirname [info script]] ctt_slice.sdc]
