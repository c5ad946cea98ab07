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

# Repeaters on the paths within the setup margin at SS put back where their wires want them, and halfway
# repeaters on long single-load nets (repeater_moves.tcl). Each round is kept only where global-route timing
# says it gains, and detailed routing then routes every net with the rest. In run top-17 the repair above had
# left such repeaters on the merge-loop paths into u_lane7, which missed by -17.5 ps at sign-off; the same moves
# made by the setup ECO on the routed database read +5.0 ps at its estimate and -30.9 ps once their nets were
# routed again among the finished wires.
source $::env(PROJECT_DIR)/flow/rast_top/repeater_moves.tcl
proc grt_moves_route {label} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repeater_moves.rpt
  estimate_parasitics -global_routing
  return [rm_state]
}
set grt_moved {}
for {set round 0} {$round < 3} {incr round} {
  set before [rm_state]
  global_route -start_incremental
  set edits [rm_apply [rm_candidates slow $::env(SETUP_SLACK_MARGIN) $grt_moved] \
    "global route hook: round $round" ""]
  set after [grt_moves_route "round $round"]
  if {[llength $edits] == 0} {
    puts "global route hook: round $round: no repeater to move"
    break
  }
  rm_describe "global route hook: round $round: [expr {[llength $edits] / 2}] moves" $before $after
  if {[rm_gains $before $after $::env(ECO_HOLD_MARGIN)]} {
    foreach {inst location} $edits {
      dict set grt_moved [$inst getName] $location
    }
    continue
  }
  puts "global route hook: round $round: moves undone"
  global_route -start_incremental
  rm_undo $edits
  grt_moves_route "round $round undone"
  break
}
set before [rm_state]
global_route -start_incremental
set added [rm_add_halfway [rm_long_nets slow $::env(SETUP_SLACK_MARGIN)] grt_halfway "global route hook" ""]
set after [grt_moves_route halfway]
if {[llength $added] > 0} {
  rm_describe "global route hook: [expr {[llength $added] / 4}] halfway repeaters" $before $after
  if {![rm_gains $before $after $::env(ECO_HOLD_MARGIN)]} {
    puts "global route hook: halfway repeaters taken out again"
    global_route -start_incremental
    rm_remove_halfway $added
    grt_moves_route "halfway undone"
  }
}
grt_slew_counts "after the repeater moves"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end

source $::env(PROJECT_DIR)/flow/rast_top/default_vias_off.tcl
