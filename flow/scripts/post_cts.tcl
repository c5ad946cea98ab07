# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set repair_args {}
if {[info exists ::env(REPAIR_BUFFER_PERCENT)]} {
  lappend repair_args -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)
}
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# clock and repair buffers join the supplies
global_connect
