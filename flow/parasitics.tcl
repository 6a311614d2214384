# =========================================================================
#  parasitics.tcl                     wire values for every flow stage
# =========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets take M5's values, since the clock is routed from M4 upwards
# and the platform's clock value has near three times M5's resistance
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the grid, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
