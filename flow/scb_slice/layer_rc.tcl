source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, more than any layer the
# tree is routed on. Clock estimates take the values of M5 instead.
set_wire_rc -clock -layer M5
