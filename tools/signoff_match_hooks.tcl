# --------------------------------------------------------------------------
# signoff_match_hooks.tcl
# laypnr timer settings that follow sign-off's timer
# --------------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together, where sign-off's timer takes them one at a time. On the slice
# that put 8.9 ps on an OA332x1 arc, so the paths through such gates read
# up to 17.9 ps worse for setup and 29.5 ps for hold.
set_joint_inputs 0
