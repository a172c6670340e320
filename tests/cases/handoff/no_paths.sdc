# --------------------------------------------------------------------------
# no_paths.sdc
# Wrapper constraints with every port path false
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] wrapper.sdc]

set_false_path -from [all_inputs]
set_false_path -to [all_outputs]
