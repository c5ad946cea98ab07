# Repeaters put back where their wires want them, on the paths within a margin of setup at SS. Shared by the
# global-route hook (post_global_route.tcl), which times the moves on global-route parasitics, and the setup ECO
# (eco_setup.tcl), which times them on the routed database's extraction. The caller keeps a round of edits only
# where its own timing says they gain (rm_gains), and undoes them otherwise.
# In run top-17 the merge-loop misses into u_lane7 spent their time on wire: a repeater that repair had put
# 38 um down the channel beside u_lane7, off the line from its driver to the tile's pin, and BUFx10 repeaters
# 43 um from the OAI21x1 gates that drove them (81 ps in such a gate at 204 ps of slew).
# Rules, for each buffer or inverter on such a path:
#  - more than 10 um off the line from its driver to the middle of its loads: moved onto that line;
#  - more than 20 um from a weaker logic cell that drives only this repeater: moved beside that driver.
# And a net on such a path that has one load and more than 30 ps of wire to it gets a repeater halfway.
source $::env(PROJECT_DIR)/flow/rast_top/eco_common.tcl

proc rm_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
# the point of segment a-b nearest to p
proc rm_project {px py ax ay bx by} {
  set dx [expr {$bx - $ax}]
  set dy [expr {$by - $ay}]
  set length2 [expr {double($dx) * $dx + double($dy) * $dy}]
  if {$length2 == 0} {
    return [list $ax $ay]
  }
  set t [expr {max(0.0, min(1.0, (($px - $ax) * double($dx) + ($py - $ay) * double($dy)) / $length2))}]
  return [list [expr {$ax + $t * $dx}] [expr {$ay + $t * $dy}]]
}
proc rm_distance {ax ay bx by} {
  return [expr {hypot($bx - $ax, $by - $ay)}]
}
proc rm_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]] &&
    [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

# The move that the rules ask for a repeater, as {x y why}, or an empty list.
proc rm_move {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    return {}
  }
  set driver [$in_net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  lassign [$driver getAvgXY] found dx dy
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    return {}
  }
  set cx 0.0
  set cy 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set cx [expr {$cx + $x / double([llength $loads])}]
    set cy [expr {$cy + $y / double([llength $loads])}]
  }
  lassign [$input getAvgXY] found px py
  set driver_inst [$driver getInst]
  set weaker 0
  set own [eco_drive [[$inst getMaster] getName]]
  set other [eco_drive [[$driver_inst getMaster] getName]]
  if {![[$driver_inst getMaster] isBlock] && ![rm_repeater $driver_inst] && $own ne "" && $other ne ""} {
    set weaker [expr {[lindex $other 2] < [lindex $own 2]}]
  }
  if {$weaker && [llength [$in_net getITerms]] == 2 && [rm_um [rm_distance $dx $dy $px $py]] > 20} {
    # beside the driver, 2 um towards the loads
    set length [rm_distance $dx $dy $cx $cy]
    set step [expr {$length > 0 ? min(1.0, 2.0 / [rm_um $length]) : 0}]
    return [list [expr {$dx + $step * ($cx - $dx)}] [expr {$dy + $step * ($cy - $dy)}] \
      [format "%.1f um from its weaker driver %s" [rm_um [rm_distance $dx $dy $px $py]] [$driver_inst getName]]]
  }
  lassign [rm_project $px $py $dx $dy $cx $cy] qx qy
  set off [rm_um [rm_distance $px $py $qx $qy]]
  if {$off > 10} {
    return [list $qx $qy [format "%.1f um off the line from %s to its loads" $off [$driver_inst getName]]]
  }
  return {}
}

# the repeaters on the paths within margin (ps) at scene, read whole before any slack query frees the paths
proc rm_candidates {scene margin skip} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $margin -group_path_count 200 \
    -endpoint_path_count 3] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set db_inst [sta::sta_to_db_inst $inst]
      # an output port's pin belongs to the top instance, which has no database instance
      if {$db_inst eq "NULL" || $db_inst eq ""} continue
      if {![rm_repeater $db_inst] || [dict exists $skip [$db_inst getName]]} continue
      dict set candidates [$db_inst getName] $db_inst
    }
  }
  return $candidates
}

# Moves every candidate that a rule asks for; returns {inst {x y} ...} of the old places. on_net is called with
# each net of a moved cell.
proc rm_apply {candidates label on_net} {
  set edits {}
  dict for {name inst} $candidates {
    set move [rm_move $inst]
    if {$move eq {}} continue
    lassign $move x y why
    # the cell's origin so that its input pin lands on the point
    lassign [[$inst findITerm A] getAvgXY] found px py
    lassign [$inst getLocation] ox oy
    set nx [expr {int($x - ($px - $ox))}]
    set ny [expr {int($y - ($py - $oy))}]
    lappend edits $inst [list $ox $oy]
    $inst setLocation $nx $ny
    if {$on_net ne ""} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          $on_net $net
        }
      }
    }
    puts [format "%s: %s %s: from (%.1f, %.1f) to (%.1f, %.1f) um" $label $name $why [rm_um $ox] [rm_um $oy] \
      [rm_um $nx] [rm_um $ny]]
  }
  return $edits
}
proc rm_undo {edits} {
  foreach {inst location} $edits {
    $inst setLocation {*}$location
  }
}

# Nets on the paths within margin at scene with one load and more than 30 ps of wire to it: {name {net driver
# load wire} ...}
proc rm_long_nets {scene margin} {
  set long {}
  foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $margin -group_path_count 200 \
    -endpoint_path_count 3] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input"} {
        lassign $previous driver_pin driver_arrival
        set wire [expr {$arrival - $driver_arrival}]
        set iterm [sta::sta_to_db_pin $pin]
        set driver [sta::sta_to_db_pin $driver_pin]
        if {$wire > 30 && $iterm ne "NULL" && $iterm ne "" && $driver ne "NULL" && $driver ne ""} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0 &&
              ![dict exists $long [$net getName]]} {
            dict set long [$net getName] [list $net $driver $iterm $wire]
          }
        }
      }
      set previous [expr {[get_property $pin direction] eq "output" ? [list $pin $arrival] : ""}]
    }
  }
  return $long
}

# A repeater halfway along each long net: a buffer of its driver's cell where the driver is a buffer, else a
# BUFx8 of the driver's Vt. Returns {buffer net load new_net ...}; on_net is called with each long net.
proc rm_add_halfway {long prefix label on_net} {
  set block [ord::get_db_block]
  set added {}
  set count 0
  dict for {name entry} $long {
    lassign $entry net driver load wire
    set driver_master [[$driver getInst] getMaster]
    set master $driver_master
    if {![rm_repeater [$driver getInst]] || ![string match BUF* [$driver_master getName]]} {
      set vt SL
      regexp {_ASAP7_75t_(R|L|SL)$} [$driver_master getName] -> vt
      set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt]
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    set buffer [odb::dbInst_create $block $master ${prefix}_$count]
    $buffer setLocation [expr {int(($dx + $lx) / 2)}] [expr {int(($dy + $ly) / 2)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${prefix}_net_$count]
    $load disconnect
    $load connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    if {$on_net ne ""} {
      $on_net $net
    }
    lappend added $buffer $net $load $out
    puts [format "%s: %s (%.1f ps of wire to %s/%s): %s halfway" $label $name $wire [[$load getInst] getName] \
      [[$load getMTerm] getName] [$buffer getName]]
    incr count
  }
  return $added
}
proc rm_remove_halfway {added} {
  foreach {buffer net load out} $added {
    $load disconnect
    $load connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
}

# worst setup and total negative slack at SS, worst hold at FF, in seconds
proc rm_state {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [list [sta::worst_slack_scene $slow max] [sta::total_negative_slack_scene_cmd $slow max] \
    [sta::worst_slack_scene $fast min]]
}
# Whether an edit from before to after is kept: the total negative slack at SS gains, the worst setup slack
# there does not lose, and hold at FF keeps its margin (ps). The worst path may lie elsewhere: at global route
# in top-17's tree database it was the bus to the far tiles (-68.05 ps), which the moves on the merge loop left
# as it was while they took 27 ps off the total, and a test that asked the worst path to gain undid them.
proc rm_gains {before after hold_margin} {
  lassign $before wns tns hold
  lassign $after new_wns new_tns new_hold
  return [expr {$new_tns > $tns && $new_wns >= $wns && $new_hold >= min($hold, $hold_margin * 1e-12)}]
}
proc rm_describe {label before after} {
  lassign $before wns tns hold
  lassign $after new_wns new_tns new_hold
  puts [format "%s: setup %.2f to %.2f ps, TNS %.4f to %.4f ns, hold at FF %.2f to %.2f ps" $label \
    [expr {$wns * 1e12}] [expr {$new_wns * 1e12}] [expr {$tns * 1e9}] [expr {$new_tns * 1e9}] \
    [expr {$hold * 1e12}] [expr {$new_hold * 1e12}]]
}
