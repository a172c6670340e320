# --------------------------------------------------------------------------
# unmatched.sdc
# Bad case: the slice constraints plus one that matches nothing
# --------------------------------------------------------------------------

source [file dirname [info script]]/../../../constraints/ctt_slice_func.sdc

# Deliberately wrong: there is no such port
set_input_delay 100 -clock clk_core [get_ports no_such_port]
