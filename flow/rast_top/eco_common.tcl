# Procedures that the routed top's ECO stages share (eco_hold.tcl, eco_setup.tcl): cell choice by ASAP7 name,
# the state before the edits, and the tail that legalizes the changed cells, routes their nets again and writes
# the stage's database with its own extraction and timing report. The caller sources session.tcl first.

proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# drive strength from an ASAP7 cell name: x1, x6f, xp33 (0.33)
proc eco_drive {name} {
  if {![regexp {^([A-Za-z0-9]+?)x(p?)([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $name -> base fraction size vt]} {
    return ""
  }
  set drive [expr {$fraction eq "p" ? double("0.$size") : double($size)}]
  return [list $base $vt $drive]
}
# the next stronger cell of the same function and Vt, or NULL
proc eco_stronger {master} {
  set own [eco_drive [$master getName]]
  if {$own eq ""} {
    return NULL
  }
  lassign $own base vt drive
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set other [eco_drive $name]
      if {$other eq "" || [lindex $other 0] ne $base || [lindex $other 1] ne $vt || [eco_dont_use $name]} continue
      set size [lindex $other 2]
      if {$size <= $drive} continue
      if {$best eq "NULL" || $size < $best_size} {
        set best $candidate
        set best_size $size
      }
    }
  }
  return $best
}

# every instance's cell and place, and every net's pins, before the edits
proc eco_instances {block} {
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $insts
}
proc eco_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# Fill cells leave the rows, the incremental global route listens for changes, and the state before the edits
# is kept for eco_finish.
proc eco_begin {block} {
  remove_fillers
  source $::env(PROJECT_DIR)/flow/rast_top/pre_global_route.tcl
  global_route -start_incremental
  set ::eco_before_insts [eco_instances $block]
  set ::eco_before_nets {}
  foreach net [$block getNets] {
    dict set ::eco_before_nets [$net getName] [eco_net_pins $net]
  }
}

# Nets whose pins changed, and every net of a new, resized or moved cell, lose their wires and are routed again,
# globally and then in detail. Every placed cell that kept its cell and place is locked for the legalization,
# so that only the changed ones move. The routed database is written as stem, with its own extraction and a
# timing report titled title. label names the stage in messages, and code is the message number for nets left
# unrouted.
proc eco_finish {block touched stem label code title corners source} {
  set results $::env(RESULTS_DIR)
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_before_insts $name] ||
        [dict get $::eco_before_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $::eco_before_nets [$net getName]] ||
        [dict get $::eco_before_nets [$net getName]] ne [eco_net_pins $net]} {
      lappend touched $net
    }
  }
  set status {}
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $changed {
    $inst setPlacementStatus PLACED
  }
  global_connect
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  puts "$label: [llength $changed] new or changed cells, [llength [lsort -unique $touched]] nets to route again"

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
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {![design_is_routed]} {
    utl::error FLW $code "$label: nets left unrouted"
  }

  orfs_write_db $results/$stem.odb
  file copy -force $results/$source.sdc $results/$stem.sdc

  # timing of the written database from its own extraction
  lane_extract $results/$stem.odb $results/$stem.spef
  foreach corner $corners {
    read_spef -corner $corner $results/$stem.spef
  }
  lane_report $::env(REPORTS_DIR)/${stem}_after.rpt $title $corners
}
