source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is 51 ohm/um, a lower-layer figure. Trees
# here are routed on M4 and M5, so estimate them with M5.
set_wire_rc -clock -layer M5
