source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's layer values come from blocks of short nets. On the top's 4,377 nets of more than 20 fF, the
# extracted capacitance was 1.11 to 1.29 times the global-route estimate of the same length, and the resistance
# of M5 to M7 1.07 to 1.15 times (run top-11), where setup fell from +6.2 ps at global route to -71.7 ps routed.
# Repair works with the extracted values.
set_layer_rc -layer M2 -resistance 4.6231E-02 -capacitance 2.0484E-01
set_layer_rc -layer M3 -resistance 3.6325E-02 -capacitance 1.9244E-01
set_layer_rc -layer M4 -resistance 2.0511E-02 -capacitance 2.1595E-01
set_layer_rc -layer M5 -resistance 2.0652E-02 -capacitance 2.1106E-01
set_layer_rc -layer M6 -resistance 1.3641E-02 -capacitance 2.1314E-01
set_layer_rc -layer M7 -resistance 1.4285E-02 -capacitance 1.8967E-01
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 2.08E-01

# The tree is routed on M4 and M5, while the platform's clock wire is a blend of 51 ohm/um.
set_wire_rc -clock -layer M5

# The platform leaves the supply layers without resistance, which stops the grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
