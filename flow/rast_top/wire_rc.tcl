source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M4 and M5, while the platform's clock wire is a blend of 51 ohm/um.
set_wire_rc -clock -layer M5

# The platform leaves the supply layers without resistance, which stops the grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
