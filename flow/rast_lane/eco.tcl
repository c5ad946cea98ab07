source [file dirname [info script]]/session.tcl

set corners {slow fast}
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_4_recover"}]
lane_open $::env(RESULTS_DIR)/$source.odb $corners $::env(RESULTS_DIR)/5_5_eco_before.spef
set block [ord::get_db_block]
lane_report $::env(REPORTS_DIR)/5_5_eco_before.rpt "before the ECO ($source)" $corners

proc finish {source title spef corners} {
  lane_report $::env(REPORTS_DIR)/5_5_eco_after.rpt "after the ECO ($title)" $corners
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
  file copy -force $::env(RESULTS_DIR)/$source.sdc $::env(RESULTS_DIR)/5_5_eco.sdc
  if {$spef ne "5_5_eco.spef"} {
    file copy -force $::env(RESULTS_DIR)/$spef $::env(RESULTS_DIR)/5_5_eco.spef
  }
  exit
}

proc missed {} {
  return [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0}]
}

# Flavour swaps keep every wire. A round of rerouting after buffers was tried on this tile and left the router
# half a million markers after a fresh global route, so misses that swaps cannot mend stay for the report.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {![missed]} {
  finish $source "nothing to mend" 5_5_eco_before.spef $corners
}

# setup: faster flavours on the failing paths
set_dont_use $::env(DONT_USE_CELLS)
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -verbose
  sta::delays_invalid
}

# Hold: a capture flop that misses takes RVT where its own setup slack allows. The hold times of its data and scan
# pins move apart with the flavour, and this session reads a swapped flop's checks wrongly, so only a fresh
# session can judge the result.
# Endpoints are read first, because a slack query frees the paths of the search.
set db [ord::get_db]
set cells {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
  lappend cells [[get_property $path endpoint] instance]
}
set flops {}
foreach cell [lsort -unique $cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^S?DF} $name] || [lane_vt $name] ni {L SL}} continue
  set twin [$db findMaster [regsub {_(L|SL)$} $name _R]]
  set slack 1e6
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  if {$twin ne "NULL" && $slack > 20 + $setup_margin} {
    dict set flops [$inst getName] [list $inst $twin $slack]
  }
}
dict for {name entry} $flops {
  lassign $entry inst twin slack
  puts [format "eco: %s to %s (setup slack %.1f ps)" $name [$twin getName] $slack]
  $inst swapMaster $twin
}
sta::delays_invalid

if {[missed]} {
  utl::warn FLW 9201 "eco: misses remain after the flavour swaps"
}
finish $source "flavour swaps: [dict size $flops] capture flops to RVT" 5_5_eco_before.spef $corners
