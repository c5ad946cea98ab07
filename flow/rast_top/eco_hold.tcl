# Last clock, slew and hold repair on the routed top, after the flavour-swap ECO: two clock edits, slew repair
# where a pin is over its limit, delay buffers at the data pin of each endpoint that still misses hold at FF, then
# global and detailed routing of the changed nets only.
# Slew: the global-route hook leaves every pin within its limit at the estimate, and routing took 7 pins over at
# SS by up to 44.5 ps (run top-14's sign-off: placement repeaters on long top nets at 320 ps, and tile inputs at
# 100 ps), 8 in run top-15. They are mended here from the routed database's own extraction.
# Flavour swaps cannot mend these misses. In run top-10 they were four west_data inputs at -7.05 ps, whose
# paths run from the port through two RVT buffers, and whose registers could not take RVT because their own
# outputs have little setup slack. The buffer goes in where the register's data pin has setup slack to spare.
# Two clock edits come first, each on the routed database's own timing (both from run top-21's sign-off):
#  - the registers of a local chain of delay stages (the core reset synchronizer, clock_balance.tcl) that launch
#    an output port missing setup at SS are clocked earlier by swapping the chain's stages to SLVT, one at a time
#    from the root, while hold at FF keeps its margin: quad_valid missed by 34.2 ps from u_core_reset.stage2,
#    whose 20 stages clock it at the port registers' mean, with 480 ps of path to the east edge behind it, and
#    each swap gains about 3.5 ps there (12 stages on top-21's database, +12.7 ps at this stage's estimate);
#  - a leaf whose port registers lie more than port_margin after the port registers' mean at SS takes its
#    driver's input from the net above the buffer that feeds it, where that buffer feeds nothing else: one stage
#    of about 24 ps fewer. The output FIFO's leaves that the balancing had given a second stage read 59.4 ps of
#    port skew at SS against 50.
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

# in ps: the margin to reach at FF, and the setup slack at SS that a data pin must have for a buffer. One
# BUFx2 costs about 25 ps at SS on the routed top (hold25773 in run top-21); at 60, seven port_data inputs
# from quad_ready, with 40 to 54 ps of setup, were left at -0.2 to +0.8 ps of hold in run top-21.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_keep 40
# in ps: the output setup slack at SS that a chain's swaps aim for
set chain_target 10
# in ps: port registers further than this after the port registers' mean at SS have their leaf lifted
set port_margin 40
# in ps: slew limits are read this much tighter than the libraries' here. In run top-21 this stage's own
# extraction read no pin over 320 ps on a net whose loads sign-off then read at 326.2 ps.
set slew_margin 10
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

source $::env(PROJECT_DIR)/flow/rast_top/clock_balance.tcl
eco_begin $block
set fast [sta::find_scene fast]
set slow [sta::find_scene slow]

# the delay stages of a local chain that clock a register (its clock terminal), from the root, or an empty list
proc eco_chain_stages {clock_iterm} {
  set stages {}
  set net [$clock_iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [cb_driver $net]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
    if {[string match clock_balance_local_stage_* [$driver getName]]} {
      set stages [linsert $stages 0 $driver]
    } elseif {![string match clock_balance_local_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $stages
}
# in ps, as the paths give it
proc eco_worst_output_setup {ports} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -scenes slow -to $ports -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set clock_edits 0
set late_ports {}
set chains {}
foreach path [find_timing_paths -path_delay max -scenes slow -to [all_outputs] -slack_max $::env(ECO_SETUP_MARGIN) \
  -group_path_count 100 -endpoint_path_count 1] {
  # a register's path starts at its output
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} continue
  set clock_iterm [[[sta::sta_to_db_pin $start] getInst] findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
  set stages [eco_chain_stages $clock_iterm]
  if {![llength $stages]} continue
  lappend late_ports [get_property $path endpoint]
  dict set chains [[lindex $stages 0] getName] $stages
}
# worst hold at FF, in ps, of the paths that the chain's registers launch
proc eco_chain_hold {stages} {
  set last [lindex $stages end]
  set registers {}
  set net [[$last findITerm Y] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers [sta::find_instance [$inst getName]]
      } elseif {[$inst findITerm Y] ne "NULL"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -scenes fast -from $registers -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
dict for {first stages} $chains {
  set hold_before [eco_chain_hold $stages]
  set ports [lsort -unique $late_ports]
  foreach stage $stages {
    set worst [eco_worst_output_setup $ports]
    if {$worst >= $chain_target} break
    set old [$stage getMaster]
    if {![regsub {_ASAP7_75t_(R|L)$} [$old getName] {_ASAP7_75t_SL} name]} continue
    $stage swapMaster [[ord::get_db] findMaster $name]
    set hold [eco_chain_hold $stages]
    if {$hold < min($hold_before, 2 * $hold_margin)} {
      $stage swapMaster $old
      puts [format "eco hold: chain %s: %s to SLVT would take the hold of its registers' paths at FF to %.2f ps: left" \
        $first [$stage getName] $hold]
      break
    }
    incr clock_edits
    puts [format "eco hold: chain %s: %s to SLVT, output setup %.2f to %.2f ps at SS, hold from its registers at FF %.2f ps" \
      $first [$stage getName] $worst [eco_worst_output_setup $ports] $hold]
  }
}

# port registers late on their leaves (the port lists of the post-tree hook)
set port_registers [cb_port_registers {prim_valid* prim_data* quad_ready} {prim_ready quad_valid* quad_data*}]
proc eco_port_skew {label} {
  set times [lsort -real [lmap iterm $::port_registers {cb_arrival $iterm}]]
  set mean [cb_mean $times]
  puts [format "eco hold: %s: %d port registers at SS, arrival %.1f to %.1f ps, mean %.1f ps (%.1f/+%.1f)" $label \
    [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times 0] - $mean}] \
    [expr {[lindex $times end] - $mean}]]
  return $mean
}
set mean [eco_port_skew "before the lifts"]
set members {}
foreach iterm $port_registers {
  dict lappend members [[$iterm getNet] getName] $iterm
}
dict for {name iterms} $members {
  set net [$block findNet $name]
  set driver [cb_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set times [lsort -real [lmap iterm $iterms {cb_arrival $iterm}]]
  set late [expr {[lindex $times end] - $mean}]
  set early [expr {[lindex $times 0] - $mean}]
  if {$late <= $port_margin || $early - 30 < -$port_margin} continue
  set input [$driver findITerm A]
  set parent_net [$input getNet]
  set parent [cb_driver $parent_net]
  if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]] || [llength [$parent_net getITerms]] != 2} {
    puts [format "eco hold: leaf %s (+%.1f ps): no single-load buffer above its driver: left" $name $late]
    continue
  }
  set upper [[$parent findITerm A] getNet]
  if {$upper eq "NULL" || [cb_driver $upper] eq "NULL"} continue
  $input disconnect
  $input connect $upper
  puts [format "eco hold: leaf %s (+%.1f/%.1f ps): %s lifted to %s, %s taken out" $name $late $early \
    [$driver getName] [$upper getName] [$parent getName]]
  odb::dbInst_destroy $parent
  odb::dbNet_destroy $parent_net
  incr clock_edits
}
# the lifted nets keep their extracted wires here, without the new pin's; the routed result is timed afresh
sta::worst_slack_scene $slow max
eco_port_skew "after the lifts"

# pins over their slew limits, read slew_margin tighter than the libraries' 320 ps; the tiles' own limits (100 ps
# at their pins) are tighter still and are read as they are
set_max_transition [expr {320 - $slew_margin}] [current_design]
set slew_misses [sta::max_slew_violation_count]
puts "eco hold: $slew_misses pins over their slew limits"
report_check_types -max_slew -violators

# endpoints below the margin at FF, read after the clock edits
if {[sta::worst_slack_scene $fast min] * 1e12 >= $hold_margin && $slew_misses == 0 && $clock_edits == 0} {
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
if {![dict size $targets] && $slew_misses == 0 && $clock_edits == 0} {
  utl::warn FLW 9211 "eco hold: no endpoint below the margin can take a buffer"
  finish_copy $source
}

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

# A buffer at each target's data pin, then more in series, one a round, where the pin is still below the margin
# at FF with the new nets unwired, while its setup slack at SS stays at setup_keep. In run top-21 one buffer took
# scan_in[18]'s miss only from -22.5 to -8.1 ps.
set count 0
for {set round 0} {$round < 4} {incr round} {
  set added 0
  dict for {name entry} $targets {
    lassign $entry slack setup pin
    if {$round > 0} {
      set slack [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$slack >= $hold_margin} continue
      if {$setup ne "" && $setup < $setup_keep} {
        puts [format "eco hold: %s still at %.1f ps of hold, %.1f ps of setup: no more buffers" $name $slack $setup]
        continue
      }
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master eco_hold_$count]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block eco_hold_net_$count]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $out
    [$buffer findITerm Y] connect $out
    lappend touched $net $out
    puts [format "eco hold: round %d: %s (hold %.1f ps, setup %.1f ps) behind %s" $round $name $slack $setup \
      [$buffer getName]]
    incr count
    incr added
  }
  if {$added == 0} break
  sta::worst_slack_scene $fast min
}

eco_finish $block $touched 5_6_hold "eco hold" 9212 "after the hold ECO ($clock_edits clock edits, $count buffers)" \
  $corners $source
