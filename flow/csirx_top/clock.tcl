# ----------------------------------------------------------------------------
# clock.tcl
# Clock wire model and clock tree settings
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um; they are routed on M5,
# which has 19.
set clock_wire_layer M5
