# Wire parasitics for every stage after synthesis

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5, so take M5's figures instead.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the IR analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
