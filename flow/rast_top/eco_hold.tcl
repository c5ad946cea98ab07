# Last slew and hold repair on the routed top, after the flavour-swap ECO: slew repair where a pin is over its
# limit, a delay buffer at the data pin of each endpoint that still misses hold at FF, then global and detailed
# routing of the changed nets only.
# Slew: the global-route hook leaves every pin within its limit at the estimate, and routing took 7 pins over at
# SS by up to 44.5 ps (run top-14's sign-off: placement repeaters on long top nets at 320 ps, and tile inputs at
# 100 ps), 8 in run top-15. They are mended here from the routed database's own extraction.
# Flavour swaps cannot mend these misses. In run top-10 they were four west_data inputs at -7.05 ps, whose
# paths run from the port through two RVT buffers, and whose registers could not take RVT because their own
# outputs have little setup slack. The buffer goes in where the register's data pin has setup slack to spare.
# The stage copies its input unchanged when nothing misses.
# The stage between the ECO and the final report (make hold-top). Its one trial before that, on top-10's ECO
# database at 3 threads, was stopped in the first pass of detailed routing (runs/eco_hold_trial.rst).
source $::env(PROJECT_DIR)/flow/rast_lane/session.tcl
source $::env(PROJECT_DIR)/flow/rast_top/eco_common.tcl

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

# pins over their slew limits, counted before any edit
set slew_misses [sta::max_slew_violation_count]
puts "eco hold: $slew_misses pins over their slew limits"
report_check_types -max_slew -violators

# endpoints below the margin at FF, read before any edit
set fast [sta::find_scene fast]
if {[sta::worst_slack_scene $fast min] * 1e12 >= $hold_margin && $slew_misses == 0} {
  puts "eco hold: no endpoint below $hold_margin ps at FF and no slew miss"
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
if {![dict size $targets] && $slew_misses == 0} {
  utl::warn FLW 9211 "eco hold: no endpoint below the margin can take a buffer"
  finish_copy $source
}

eco_begin $block

# Slew repair on the routed nets' extracted parasitics. repair_design was tried here first, on top-14's ECO
# database (3 threads): it warned that it had no estimated parasitics (EST-0027), put 4 buffers on other nets and
# left all 7 pins as they were. So each pin over its limit gets a stronger driver of the same function and Vt,
# timed again on the same wires, up to four rounds; a tile's output, which cannot be resized, gets a buffer beside
# it that takes the net's loads. A driver may grow once in each round. A load still over its limit with the
# strongest driver gets a repeater halfway along its wire only where its setup slack at SS is at least
# repeat_keep: in run top-20 four such repeaters on tile inputs of the merge loop cost 25 ps of setup at SS
# (-5.95 ps to -31.40 ps), more than any slew miss they mended.
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      if {![dict exists $pins $pin]} {
        dict set pins $pin $slack
      }
    }
  }
  if {[sta::max_slew_violation_count] > 0 && [dict size $pins] == 0} {
    utl::error FLW 9213 "eco hold: [sta::max_slew_violation_count] slew violations, none read from the report"
  }
  return $pins
}
set touched {}
set slew_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set slew_count 0
# a buffer at (x, y) that takes the given loads of net
proc eco_slew_buffer {net loads x y} {
  set block [ord::get_db_block]
  set name eco_slew_$::slew_count
  set buffer [odb::dbInst_create $block $::slew_buffer $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block eco_slew_net_$::slew_count]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  incr ::slew_count
  return $name
}
set repeat_keep 40
set repeated {}
for {set round 0} {$round < 4 && [sta::max_slew_violation_count] > 0} {incr round} {
  set done {}
  dict for {name slack} [eco_slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco hold: slew at $name, not an instance pin: left"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [expr {[$iterm isOutputSignal] ? $iterm : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      puts "eco hold: slew at $name, driven from a port: left"
      continue
    }
    set inst [$driver getInst]
    set key [$inst getName]/[[$driver getMTerm] getName]
    if {[dict exists $done $key]} continue
    dict set done $key 1
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $driver} {
        lappend loads $load
      }
    }
    lassign [$driver getAvgXY] found x y
    if {[[$inst getMaster] isBlock]} {
      # a buffer beside the block's output takes every load of the net
      if {[llength $loads] == 1 && [string match eco_slew_* [[[lindex $loads 0] getInst] getName]]} {
        puts [format "eco hold: slew at %s (%.1f ps) behind a buffer already: left" $name $slack]
        continue
      }
      set buffer [eco_slew_buffer $net $loads $x $y]
      puts [format "eco hold: slew at %s (%.1f ps): %s beside the tile's output" $name $slack $buffer]
      continue
    }
    # first a stronger driver; a load still over its limit with the strongest sits behind too much wire, and
    # gets a repeater halfway along it if it has the setup slack for one
    set stronger [eco_stronger [$inst getMaster]]
    if {$stronger ne "NULL"} {
      puts [format "eco hold: slew at %s (%.1f ps): %s from %s to %s" $name $slack [$inst getName] \
        [[$inst getMaster] getName] [$stronger getName]]
      $inst swapMaster $stronger
      continue
    }
    if {[$iterm isOutputSignal] || [dict exists $repeated $name]} {
      puts [format "eco hold: slew at %s (%.1f ps): left" $name $slack]
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < $repeat_keep} {
      puts [format "eco hold: slew at %s (%.1f ps) keeps %s ps of setup, too little for a repeater: left" $name \
        $slack $setup]
      dict set repeated $name 1
      continue
    }
    dict set repeated $name 1
    lassign [$iterm getAvgXY] found load_x load_y
    set buffer [eco_slew_buffer $net [list $iterm] [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]]
    puts [format "eco hold: slew at %s (%.1f ps): %s halfway from %s" $name $slack $buffer [$inst getName]]
  }
  puts "eco hold: slew round $round: [sta::max_slew_violation_count] pins over their limits"
}
report_check_types -max_slew -violators

set count 0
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

eco_finish $block $touched 5_6_hold "eco hold" 9212 "after the hold ECO ($count buffers)" $corners $source
