source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and above, and the platform's clock estimate
# assumes the far more resistive lower layers.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
