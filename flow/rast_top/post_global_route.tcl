# Slew repair after the stage's setup and hold repair, then setup and hold repair again for what it changes.
# The stock stage repairs slew before timing, and its setup repair leaves long top nets over their limits: 5 pins
# over 320 ps at SS in the sign-off of run top-12, and 422 pins after the stage's repair in run top-14, most of
# them at the tiles' bus and merge inputs, whose views allow 100 ps. Top-14 repaired them here at the flow's 20%
# slew margin and nothing after: setup went from -36.9 to -88.6 ps at global route and the routed top read
# -72.6 ps. In the trial of this script on top-14's tree database (runs/top14.rst), the slew repair at a 10%
# margin left 7 pins over and -90.2 ps, and the setup repair after it, which keeps every buffer since removing
# one lengthens a net again, reached -28.6 ps with hold at -9.4 ps. The hold repair at the end is new since that
# trial.
proc grt_slew_counts {when} {
  puts "global route hook, $when: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}

grt_slew_counts "after the stage's repair"
global_route -start_incremental
set slew_args {-verbose -slew_margin 10}
append_env_var slew_args CAP_MARGIN -cap_margin 1
log_cmd repair_design {*}$slew_args
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
grt_slew_counts "after slew repair"

global_route -start_incremental
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -verbose
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_setup.rpt
estimate_parasitics -global_routing
grt_slew_counts "after the second setup and hold repair"

source $::env(PROJECT_DIR)/flow/rast_top/default_vias_off.tcl
