source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M4 and M5, while the platform's clock wire is a blend of 51 ohm/um.
set_wire_rc -clock -layer M5
