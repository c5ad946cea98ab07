# Timing sessions on a routed lane database, run through the flow's make run so that its variables are set.
# A session reads the committed SDC after extraction, so the port budgets follow the routed tree.
source $::env(SCRIPTS_DIR)/load.tcl

# Extraction drops the router's patches from the database, so it runs in a session of its own and this one,
# which writes the database, only reads the SPEF.
proc lane_extract {odb spef} {
  set script [file rootname $spef]_extract.tcl
  set out [open $script w]
  puts $out "read_db $odb"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $spef"
  close $out
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
}

proc lane_open {odb corners spef} {
  lane_extract $odb $spef
  set ::env(CORNERS) $corners
  set ::env(TYPICAL_LIB_FILES) $::env(TC_NLDM_LIB_FILES)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  source $::env(LAYER_PARASITICS_FILE)
  foreach corner $corners {
    read_spef -corner $corner $spef
  }

  # constraints
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
}

# physical-only cells (taps, fill, decap) are left out of counts and swaps
proc lane_is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isBlock]}]
}

proc lane_vt {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    return $vt
  }
  return ""
}

proc lane_summary {title corners} {
  set lines [list "$title"]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    set leakage [lindex [sta::design_power $scene] 2]
    lappend lines [format "  %-8s setup WNS %8.2f ps  TNS %9.3f ns  hold WNS %8.2f ps  leakage %8.4f mW" \
      $corner [expr {$setup * 1e12}] [expr {min(0, $tns) * 1e9}] [expr {$hold * 1e12}] [expr {$leakage * 1e3}]]
  }

  set counts [dict create R 0 L 0 SL 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![lane_is_logic $inst]} continue
    set vt [lane_vt [[$inst getMaster] getName]]
    dict incr counts [expr {$vt eq "" ? "other" : $vt}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  lappend lines [format "  cells %d: RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%), other %d" $total \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] [dict get $counts other]]
  set text [join $lines "\n"]
  puts $text
  return $text
}

proc lane_report {file title corners} {
  set text [lane_summary $title $corners]
  set out [open $file w]
  puts $out $text
  close $out
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end >> $file
  }
  report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $file
}
