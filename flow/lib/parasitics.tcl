# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is nearly three times M5's.
set_wire_rc -clock -layer M5

# Give M8 and M9 resistance
# The platform leaves it out, which stops the flow's own drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
