# ----------------------------------------------------------------------
# set_rc.tcl                layer parasitics for estimates and drop
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
# The values follow the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock trunks route on M5 to M7, not at the platform's blended 51 ohm/um.
set_wire_rc -clock -layer M5
