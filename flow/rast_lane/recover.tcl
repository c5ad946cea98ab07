source [file dirname [info script]]/session.tcl

set corners {slow fast}
set source [expr {[info exists ::env(RECOVER_SOURCE)] ? $::env(RECOVER_SOURCE) : "5_route"}]
lane_open $::env(RESULTS_DIR)/$source.odb $corners $::env(RESULTS_DIR)/$source.spef
lane_report $::env(REPORTS_DIR)/5_4_recover_before.rpt "before recovery ($source)" $corners

# Cells swap threshold voltage in the same footprint, so the routing stands. No setup path may fall below the
# margin (ps), and a cell on a path already below it has less slack than any threshold, so it is never swapped.
set setup_margin $::env(RECOVER_SETUP_MARGIN)
set hold_margin $::env(RECOVER_HOLD_MARGIN)

# A clock pin reads no slack of its own paths, so it is left out.
proc instance_slack {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc path_instances {paths} {
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      dict set cells [[get_property $point pin] instance] 1
    }
  }
  return [dict keys $cells]
}

# The timer's instances of the given flavours that have a twin in the target flavour, outside the clock tree.
# Flops and clock gates keep their flavour: once flops were swapped, the session's worst hold (-2.5 ps) disagreed
# with a fresh session's on the same database (+3.5 ps), so its margins could not be trusted.
proc candidates {flavours target} {
  set db [ord::get_db]
  set found {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {![lane_is_logic $inst] || [$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {[lane_vt $name] ni $flavours || [regexp {^(ASYNC_)?(S?DF|DHL|DLL|ICG)} $name]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} continue
    set twin [$db findMaster [regsub {_(R|L|SL)$} $name _$target]]
    if {$twin ne "NULL"} {
      dict set found $cell [list $inst [$inst getMaster] $twin]
    }
  }
  return $found
}

proc recover {flavours target thresholds setup_margin hold_margin} {
  set candidates [candidates $flavours $target]
  puts "recover: [dict size $candidates] cells of [join $flavours {, }] to $target"
  set settled {}
  foreach threshold $thresholds {
    set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]

    # Slacks are read before any swap, because a query after each swap would time the design again.
    set batch {}
    dict for {cell entry} $candidates {
      if {![dict exists $settled $cell] && [instance_slack $cell] > $threshold} {
        dict set batch $cell $entry
      }
    }
    # The incremental update after thousands of swaps read hold a few ps off a fresh session, so the delays
    # are computed again in full.
    dict for {cell entry} $batch {
      [lindex $entry 0] swapMaster [lindex $entry 2]
    }
    sta::delays_invalid

    # swaps on paths that fell below the margins go back, and their cells keep their flavour
    set reverted 0
    for {set round 0} {$round < 8} {incr round} {
      set cells [path_instances [find_timing_paths -path_delay max -slack_max $setup_margin \
        -group_path_count 2000 -endpoint_path_count 1]]
      set hold_floor [expr {min($hold_margin, $hold_before)}]
      if {[sta::worst_slack_cmd min] * 1e12 < $hold_floor} {
        lappend cells {*}[path_instances [find_timing_paths -path_delay min -slack_max $hold_floor \
          -group_path_count 2000 -endpoint_path_count 1]]
      }
      set found 0
      foreach cell $cells {
        if {![dict exists $batch $cell]} continue
        lassign [dict get $batch $cell] inst original twin
        $inst swapMaster $original
        dict unset batch $cell
        dict set settled $cell 0
        incr reverted
        incr found
      }
      if {!$found} break
    }
    dict for {cell entry} $batch {
      dict set settled $cell 1
    }
    puts [format "recover: above %3d ps, %5d to %s, %4d taken back, setup %.2f ps, hold %.2f ps, %s" $threshold \
      [dict size $batch] $target $reverted [expr {[sta::worst_slack_cmd max] * 1e12}] \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [clock format [clock seconds] -format %T]]
  }

  set kept 0
  dict for {cell state} $settled {
    incr kept $state
  }
  return $kept
}

# RVT first, then LVT for the SLVT cells that RVT would make too slow
set to_rvt [recover {L SL} R {300 150 90 60 40 28 20 14} $setup_margin $hold_margin]
set to_lvt [recover {SL} L {40 20 12} $setup_margin $hold_margin]
sta::delays_invalid
lane_report $::env(REPORTS_DIR)/5_4_recover_after.rpt "after recovery ($to_rvt cells to RVT, $to_lvt SLVT cells to LVT)" \
  $corners

orfs_write_db $::env(RESULTS_DIR)/5_4_recover.odb
file copy -force $::env(RESULTS_DIR)/$source.sdc $::env(RESULTS_DIR)/5_4_recover.sdc
file copy -force $::env(RESULTS_DIR)/$source.spef $::env(RESULTS_DIR)/5_4_recover.spef
