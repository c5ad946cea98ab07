source $::env(PROJECT_DIR)/flow/scan.tcl

# two chains on the tile clock
scan_stitch {{clk 0 2}}

# port and scan buffers join the supplies
global_connect
