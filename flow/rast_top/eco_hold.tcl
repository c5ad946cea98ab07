# Last hold repair on the routed top, after the flavour-swap ECO: a delay buffer at the data pin of each
# endpoint that still misses hold at FF, then global and detailed routing of the changed nets only.
# Flavour swaps cannot mend these misses. In run top-10 they were four west_data inputs at -7.05 ps, whose
# paths run from the port through two RVT buffers, and whose registers could not take RVT because their own
# outputs have little setup slack. The buffer goes in where the register's data pin has setup slack to spare.
# The stage copies its input unchanged when nothing misses.
# The stage between the ECO and the final report (make hold-top). Its one trial before that, on top-10's ECO
# database at 3 threads, was stopped in the first pass of detailed routing (runs/eco_hold_trial.rst).
source $::env(PROJECT_DIR)/flow/rast_lane/session.tcl

set corners {slow fast}
set source 5_5_eco
set results $::env(RESULTS_DIR)
lane_open $results/$source.odb $corners $results/5_6_hold_before.spef
set block [ord::get_db_block]
lane_report $::env(REPORTS_DIR)/5_6_hold_before.rpt "before the hold ECO ($source)" $corners

# in ps: the margin to reach at FF, and the setup slack at SS that a data pin must keep after its buffer
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_keep 60
set buffer_master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 9210 "eco hold: no cell $::env(ECO_HOLD_BUFFER)"
}

proc finish_copy {source} {
  foreach ext {odb sdc spef} {
    file copy -force $::env(RESULTS_DIR)/$source.$ext $::env(RESULTS_DIR)/5_6_hold.$ext
  }
  exit
}

# endpoints below the margin at FF, read before any edit
set fast [sta::find_scene fast]
if {[sta::worst_slack_scene $fast min] * 1e12 >= $hold_margin} {
  puts "eco hold: no endpoint below $hold_margin ps at FF"
  finish_copy $source
}
# The paths are read whole before any slack query, which frees them.
set misses {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 500 \
  -endpoint_path_count 1] {
  lappend misses [get_property $path endpoint] [get_property $path slack]
}
set targets {}
foreach {pin slack} $misses {
  set name [get_full_name $pin]
  if {[get_property $pin direction] ne "input"} continue
  set setup [get_property $pin slack_max]
  if {$setup ne "" && $setup < $setup_keep} {
    puts [format "eco hold: %s misses hold by %.1f ps but keeps only %.1f ps of setup: left" $name $slack $setup]
    continue
  }
  dict set targets $name [list $slack $setup $pin]
}
if {![dict size $targets]} {
  utl::warn FLW 9211 "eco hold: no endpoint below the margin can take a buffer"
  finish_copy $source
}

# Fill cells leave the rows, the incremental global route listens for changes, and every placed cell but the
# new buffers is locked for the legalization.
remove_fillers
source $::env(PROJECT_DIR)/flow/rast_top/pre_global_route.tcl
global_route -start_incremental
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set count 0
set touched {}
dict for {name entry} $targets {
  lassign $entry slack setup pin
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master eco_hold_$count]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block eco_hold_net_$count]
  [$buffer findITerm A] connect $net
  $iterm disconnect
  $iterm connect $out
  [$buffer findITerm Y] connect $out
  lappend touched $net $out
  puts [format "eco hold: %s (hold %.1f ps, setup %.1f ps) behind %s" $name $slack $setup [$buffer getName]]
  incr count
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}

# the changed nets lose their wires and are routed again, globally and then in detail
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
source $::env(PROJECT_DIR)/flow/rast_top/default_vias_off.tcl
set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_hold_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  utl::error FLW 9212 "eco hold: nets left unrouted"
}

orfs_write_db $results/5_6_hold.odb
file copy -force $results/$source.sdc $results/5_6_hold.sdc

# timing of the written database from its own extraction
lane_extract $results/5_6_hold.odb $results/5_6_hold.spef
foreach corner $corners {
  read_spef -corner $corner $results/5_6_hold.spef
}
lane_report $::env(REPORTS_DIR)/5_6_hold_after.rpt "after the hold ECO ($count buffers)" $corners
