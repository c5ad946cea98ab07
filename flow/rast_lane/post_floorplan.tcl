source $::env(PROJECT_DIR)/flow/scan.tcl
scan_replace
