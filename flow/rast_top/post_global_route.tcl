# Slew repair after the stage's setup and hold repair. The stock stage repairs slew before it repairs timing,
# and the setup repair's sizing and moves left long top nets over the limit: 5 pins over 320 ps at SS in the
# sign-off of run top-12, 481 ps the worst, four of them already over at global route. The same repair runs
# again here on the global routes' parasitics, then the moved cells are legalized and their nets routed again.
puts "slew repair after timing repair: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance violations"
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
puts "slew repair done: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance violations"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

source $::env(PROJECT_DIR)/flow/rast_top/default_vias_off.tcl
