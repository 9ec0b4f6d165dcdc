# Wire values for estimates

# Take the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock figure assumes 51 ohm/um, where the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
