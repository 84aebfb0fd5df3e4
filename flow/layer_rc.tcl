# ------------------------------------------------------------------------------
# layer_rc.tcl    Wire parasitics, with the strap layers added
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform prices clock wires at 51 ohm/um, while the tree runs on M4
# and M5 (19 ohm/um)
set_wire_rc -clock -layer M5
