# One corner a session, because with several loaded every view takes the slow clock-to-output.
set view_corner $::env(VIEW_CORNER)
set stem [expr {[info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) ne "" ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set stage [string index $stem 0]

source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) $view_corner
set ::env(TYPICAL_LIB_FILES) $::env(TC_NLDM_LIB_FILES)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(LAYER_PARASITICS_FILE)

# parasitics
if {$stage >= 6} {
  read_spef -corner $view_corner $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}

# The constraints leave the inputs undriven here, because write_timing_model adds the driver into every arc.
set ::LANE_VIEWS 1
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_timing_model -scene $view_corner -library_name rast_lane_$view_corner -cell_name rast_lane \
  $::env(RESULTS_DIR)/rast_lane_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/rast_lane.lef
}
