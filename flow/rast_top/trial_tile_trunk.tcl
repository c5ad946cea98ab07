# Trial, not part of the flow: the tiles' clock branches split after a common trunk. It reads a tree database
# (TRIAL_ODB), the tile's slow or fast view (LANE_SLOW_LIB, LANE_FAST_LIB; TRIAL_CORNER SS or FF) and the
# checkout (PROJECT_DIR), hangs the first buffer of each tile chain on a trunk of TRUNK_STAGES BUFx8 from the
# output of TRUNK_SOURCE, takes the chain buffers that TRUNK_BYPASS lists out, and reports the tile pins'
# arrivals, the worst path into each tile's merge inputs and the worst hold into the tiles at each step, with
# placement parasitics. The chain names are those of top-19's tree database. Record: runs/tile_trunk_trial.rst.
suppress_message STA 1111
suppress_message STA 1212
set corner [expr {[info exists ::env(TRIAL_CORNER)] ? $::env(TRIAL_CORNER) : "SS"}]
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty [expr {$corner eq "FF" ? $::env(LANE_FAST_LIB) : $::env(LANE_SLOW_LIB)}]
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(TRIAL_ODB)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/rast_top.func.sdc
source $::env(PROJECT_DIR)/flow/rast_top/wire_rc.tcl
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/rast_top/clock_balance.tcl
set ::cb_block [ord::get_db_block]
set block $::cb_block

proc tile_report {label} {
  cb_update
  set line "$label:"
  foreach i {0 1 2 3 4 5 6 7} {
    append line [format " %d:%.1f" $i [cb_arrival [$::cb_block findITerm u_lane$i/clk]]]
  }
  puts $line
  # the worst path into each tile's merge inputs, with its common-path credit
  foreach i {0 1 2 3 4 5 6 7} {
    set paths [find_timing_paths -to [get_pins u_lane$i/head_pop*] -path_delay max -group_path_count 1]
    foreach p $paths {
      puts [format "  into u_lane%d: slack %.1f ps from %s" $i [get_property $p slack] [get_full_name [get_property $p startpoint]]]
    }
  }
  set paths [find_timing_paths -to [get_pins u_lane*/*] -path_delay min -group_path_count 1]
  foreach p $paths {
    puts [format "  hold into the tiles: %.1f ps at %s" [get_property $p slack] [get_full_name [get_property $p endpoint]]]
  }
  puts [format "  worst slack %.2f ps, TNS %.3f ns, hold %.2f ps" [expr {[sta::worst_slack_cmd max]*1e12}] \
    [expr {[sta::total_negative_slack_cmd max]*1e9}] [expr {[sta::worst_slack_cmd min]*1e12}]]
}

tile_report "before"

set master [cb_master BUFx8_ASAP7_75t_L]
set source [expr {[info exists ::env(TRUNK_SOURCE)] ? $::env(TRUNK_SOURCE) : "clkbuf_0_clk"}]
set root [[$block findInst $source] findITerm Y]
set root_net [$root getNet]
# the first buffer of each tile chain that hangs on a level-one net
set heads {max_length34044 wire34041 wire34045 max_length34048}
set stages [expr {[info exists ::env(TRUNK_STAGES)] ? $::env(TRUNK_STAGES) : 1}]
set net $root_net
for {set k 0} {$k < $stages} {incr k} {
  set net [cb_buffer $net $master 285000 [expr {112000 + 1080 * $k}] trunk_tile]
}
foreach name $heads {
  set a [[$block findInst $name] findITerm A]
  $a disconnect
  $a connect $net
}
tile_report "trunk of $stages stages from $source"

# TRUNK_BYPASS names buffers to take out of the tile chains: their loads move to their input net.
proc bypass {name} {
  set inst [$::cb_block findInst $name]
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
if {[info exists ::env(TRUNK_BYPASS)] && $::env(TRUNK_BYPASS) ne ""} {
  foreach name $::env(TRUNK_BYPASS) {
    bypass $name
  }
  tile_report "and without $::env(TRUNK_BYPASS)"
}
report_checks -path_delay max -to [get_pins u_lane1/head_pop*] -group_path_count 1 -format full_clock_expanded -digits 1
