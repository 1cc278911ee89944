source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire is 51 ohm/um, while the tree is routed on M4 and M5 (19 ohm/um on M5)
set_wire_rc -clock -layer M5
