# --------------------------------------------------------------------------
# driven.sdc
# Top constraints with a driver on the core clock
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. constraints ctt_top_func.sdc]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk_core]
