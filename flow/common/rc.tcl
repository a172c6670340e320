# --------------------------------------------------------------------------
# rc.tcl
# Layer and wire parasitics for estimates
# --------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis; these are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Clock nets are estimated on M5 rather than the platform's average
set_wire_rc -clock -layer M5
