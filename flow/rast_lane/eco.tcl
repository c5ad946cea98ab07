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
set db [ord::get_db]

proc faster_twin {inst from to} {
  set name [[$inst getMaster] getName]
  if {[lane_vt $name] ne $from} {
    return NULL
  }
  return [[ord::get_db] findMaster [regsub "_${from}\$" $name _$to]]
}

# buffers between the port and a pin, port first
proc driver_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} break
    set chain [linsert $chain 0 $inst]
    set net [[lindex $inputs 0] getNet]
  }
  return $chain
}

# free-running branch
# The reset and lane_enable registers (ECO_BRANCH_REGISTERS) sit behind the 14 delay buffers that latency balancing put on the
# free-running branch, so they are clocked about 60 ps after the mean of the port registers, against a limit of
# 50. The first eight buffers from the port take SLVT, which clocks both registers about 27 ps earlier at SS and
# 7 ps earlier at FF. The earlier clock also mends the hold misses at lane_enable. Where hold at those registers
# is still within the margin, the next buffers take SLVT one at a time (about 1 ps each at FF), while their setup
# stays within its margin: the same checkout built on another machine left -0.2 ps at lane_enable after eight.
set branch_swaps 8
set branch {}
set branch_registers [expr {[info exists ::env(ECO_BRANCH_REGISTERS)] ? $::env(ECO_BRANCH_REGISTERS) : ""}]
foreach register $branch_registers {
  set chain [driver_chain [[sta::sta_to_db_inst [get_cells $register]] findITerm CLK]]
  if {$branch eq ""} {
    set branch $chain
  } else {
    set shared {}
    foreach inst $branch other $chain {
      if {$inst ne $other} break
      lappend shared $inst
    }
    set branch $shared
  }
}
if {[llength $branch_registers] && [llength $branch] < $branch_swaps} {
  utl::error FLW 9202 "eco: the free-running branch has [llength $branch] shared buffers, fewer than $branch_swaps"
}
set clock_swaps 0
foreach inst [lrange $branch 0 [expr {min($branch_swaps, [llength $branch]) - 1}]] {
  set twin [faster_twin $inst L SL]
  if {$twin eq "NULL"} continue
  puts "eco: clock buffer [$inst getName] to [$twin getName]"
  $inst swapMaster $twin
  incr clock_swaps
}

# worst slack of one kind (max or min) at the inputs of the branch registers
proc branch_slack {registers kind} {
  set worst 1e30
  foreach register $registers {
    foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == input"] {
      set slack [get_property $pin slack_$kind]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

sta::delays_invalid
foreach inst [lrange $branch $branch_swaps end] {
  set hold [branch_slack $branch_registers min]
  if {$hold >= $hold_margin} break
  set twin [faster_twin $inst L SL]
  if {$twin eq "NULL"} continue
  set master [$inst getMaster]
  $inst swapMaster $twin
  sta::delays_invalid
  set setup [branch_slack $branch_registers max]
  if {$setup < $setup_margin} {
    $inst swapMaster $master
    sta::delays_invalid
    puts [format "eco: clock buffer %s kept, setup at the branch registers would read %.2f ps" [$inst getName] $setup]
    break
  }
  puts [format "eco: clock buffer %s to %s (branch hold %.2f ps before)" [$inst getName] [$twin getName] $hold]
  incr clock_swaps
}

# scan_en tree
# The enable is static in functional operation and held by case analysis in both sign-off modes, so its tree has
# no timing of its own. An RVT driver whose net slews within 20 ps of the limit at SS takes LVT.
set slew_limit [sta::max_slew_check_limit]
set slew_swaps 0
sta::delays_invalid
set queue [get_cells -of_objects [get_pins -of_objects [get_nets scan_en]]]
while {[llength $queue]} {
  set cell [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set worst 0
  foreach net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
      set next [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV)} [get_property $next ref_name]]} {
        lappend queue $next
      }
    }
  }
  set inst [sta::sta_to_db_inst $cell]
  set twin [faster_twin $inst R L]
  if {$worst > $slew_limit - 20 && $twin ne "NULL"} {
    puts [format "eco: %s to %s (slew %.1f ps, limit %.1f ps)" [$inst getName] [$twin getName] $worst $slew_limit]
    $inst swapMaster $twin
    incr slew_swaps
  }
}
sta::delays_invalid
set swaps "clock buffers to SLVT $clock_swaps, scan_en drivers to LVT $slew_swaps"

if {![missed]} {
  finish $source $swaps 5_5_eco_before.spef $corners
}

# setup: faster flavours on the failing paths, unless the level turns this step off (ECO_SETUP_REPAIR = 0)
# repair_timing -sequence vt_swap is not used. On a routed database it passes every swap to the global router,
# which crashed (signal 11 in addDirtyNet) because this session never loads the guides, and with the guides
# loaded it removed the detailed wires of every net at a swapped cell. Instead each round takes the slowest
# cell of every failing path one flavour faster, which keeps the wires.
proc usable {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

# the slowest stage of a path whose cell can take a faster flavour, as {cell inst twin}
proc slowest_stage {path held} {
  set found {}
  set worst 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [$pin instance]
    set inst [sta::sta_to_db_inst $cell]
    if {$previous ne "" && [get_property $pin direction] eq "output" && $arrival - $previous > $worst
        && $inst ne "NULL" && [lane_is_logic $inst] && ![$inst isDoNotTouch] && ![dict exists $held [$inst getName]]} {
      set name [[$inst getMaster] getName]
      set vt [lane_vt $name]
      if {$vt in {R L} && ![regexp {^(ASYNC_)?(S?DF|DHL|DLL|ICG)} $name]} {
        set twin [faster_twin $inst $vt [dict get {R L L SL} $vt]]
        if {$twin ne "NULL" && [usable $twin]} {
          set worst [expr {$arrival - $previous}]
          set found [list $cell $inst $twin]
        }
      }
    }
    set previous $arrival
  }
  return $found
}

set setup_repair [expr {[info exists ::env(ECO_SETUP_REPAIR)] ? $::env(ECO_SETUP_REPAIR) : 1}]
set setup_swaps 0
set held {}
for {set round 0} {$setup_repair && $round < 20 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set worst [sta::worst_slack_cmd max]
  set batch {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
    -endpoint_path_count 1] {
    set stage [slowest_stage $path $held]
    if {[llength $stage]} {
      lassign $stage cell inst twin
      dict set batch [$inst getName] [list $cell $inst [$inst getMaster] $twin]
    }
  }
  dict for {name entry} $batch {
    lassign $entry cell inst original twin
    $inst swapMaster $twin
  }

  # cells that now sit on a path below the hold margin go back and keep their flavour
  set back {}
  dict for {name entry} $batch {
    foreach pin [get_pins -of_objects [lindex $entry 0]] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold_margin} {
        lappend back $name
        break
      }
    }
  }
  foreach name $back {
    lassign [dict get $batch $name] cell inst original
    $inst swapMaster $original
    dict unset batch $name
    dict set held $name 1
  }

  # a round that leaves the worst path slower goes back whole and ends the repair
  if {![dict size $batch] || [sta::worst_slack_cmd max] < $worst} {
    dict for {name entry} $batch {
      lassign $entry cell inst original
      $inst swapMaster $original
    }
    break
  }
  incr setup_swaps [dict size $batch]
  puts [format "eco: setup round %d, %d cells one flavour faster, %d kept for hold, setup %.2f ps" $round \
    [dict size $batch] [llength $back] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
sta::delays_invalid
append swaps ", setup path cells one flavour faster $setup_swaps"

# Hold: a capture flop that misses takes RVT where its own setup slack allows, or else the launching flop. The
# hold times of its data and scan pins move apart with the flavour, and this session reads a swapped flop's checks
# wrongly, so only a fresh session can judge the result.
# Endpoints are read first, because a slack query frees the paths of the search.
set pairs {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
  set pair {}
  foreach end {endpoint startpoint} {
    if {![catch {get_property [get_property $path $end] instance} cell] && $cell ne ""} {
      lappend pair $cell
    }
  }
  lappend pairs $pair
}
proc slower_flop {cell setup_margin} {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    return {}
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^S?DF} $name] || [lane_vt $name] ni {L SL}} {
    return {}
  }
  set twin [[ord::get_db] findMaster [regsub {_(L|SL)$} $name _R]]
  set slack 1e6
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  if {$twin eq "NULL" || $slack <= 20 + $setup_margin} {
    return {}
  }
  return [list $inst $twin $slack]
}
set flops {}
foreach pair [lsort -unique $pairs] {
  foreach cell $pair {
    set entry [slower_flop $cell $setup_margin]
    if {[llength $entry]} {
      dict set flops [[lindex $entry 0] getName] $entry
      break
    }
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
finish $source "$swaps, [dict size $flops] flops to RVT" 5_5_eco_before.spef $corners
