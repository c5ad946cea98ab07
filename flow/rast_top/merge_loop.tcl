# LOOP_ODB names the top database, LOOP_SDC its constraints and LOOP_LIBS the tile and sram Liberty. The
# tile is timed by its Liberty view, whose internal arcs stand in for the tile's own paths.
suppress_message STA 1111
suppress_message STA 1212
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7

foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach lib $::env(LOOP_LIBS) {
  read_liberty $lib
}
read_db $::env(LOOP_ODB)
foreach sdc $::env(LOOP_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_tns

# worst loop path from the tiles' flags into each tile's pop
set flags [get_pins {u_lane*/head_valid* u_lane*/head_end* u_lane*/head_null*}]
for {set lane 0} {$lane < 8} {incr lane} {
  report_checks -through $flags -to [get_pins u_lane$lane/head_pop*] -path_delay max -fields {input_pins} -digits 1
}
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
