# ==============================================================================
# parasitics.tcl      wire and via values for the layout steps
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the power mesh. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are routed on M4 and above, not at the platform's blended value.
set_wire_rc -clock -layer M5
