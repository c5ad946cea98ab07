# TIMING_ODB names the database, TIMING_SDC its constraints, TIMING_LIBS any Liberty beyond the kit's;
# TIMING_CTS set means the tree is built and clocks are propagated
suppress_message STA 1111
suppress_message STA 1212

foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(TIMING_LIBS)] ? $::env(TIMING_LIBS) : ""}] {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)

set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(TIMING_CTS)]} {
  set ::clock_tree_built 1
}
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
source [file dirname [info script]]/wire_rc.tcl
if {[info exists ::env(TIMING_CTS)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# summary
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# worst endpoints and paths
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout slew cap} -digits 1
