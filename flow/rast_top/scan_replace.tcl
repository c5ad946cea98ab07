# The swap to scan flops runs on the synthesized database before the floorplan reads its constraints,
# because replacing a flop afterwards empties every exception that names it.
read_db $::env(SCAN_ODB)
source $::env(PROJECT_DIR)/flow/scan.tcl
scan_replace
write_db $::env(SCAN_ODB)
