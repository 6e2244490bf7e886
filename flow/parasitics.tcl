# Layer values of the platform, and of M8 and M9, which carry only the grid

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform estimates clock wires at 51 ohm/um, a mean of the lower
# layers. The tree runs on M5 and above, so its wires are estimated on M5.
set_wire_rc -clock -layer M5
