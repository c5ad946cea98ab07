# Last setup repair on the routed top, after the hold ECO: repeaters on the paths that miss setup at SS are put
# back where their wires want them, then legalized and their nets routed again.
# In run top-17 the four misses that the flavour swaps left (u_lane1/head_end[1] into u_lane7/head_pop[1..4],
# -17.5 ps) ran on SLVT cells already, and their time went to wire, not logic: a repeater that the global-route
# stage's repair had put 38 um down the channel beside u_lane7, 38 um off the line from its driver to the tile's
# pin (46 ps of wire on the way there), and a BUFx10 43 um from the OAI21x1 that drove it (81 ps in that gate at
# 204 ps of slew). Sizing did not serve: the earlier form of this stage sized seven cells on those paths, which
# read -12.3 ps at its own estimate and -19.9 ps once routed; splitting the OR4x1 on the paths into NOR2 and NAND2
# gained 2.7 ps at the estimate, since its input slew comes from 80 um of wire before it.
# So each buffer or inverter on a path within the stage's margin (ECO_SETUP_MARGIN) at SS is moved
#  - onto the line from its driver to the middle of its loads, where it stands more than 10 um off that line;
#  - next to its driver, where that driver is a weaker logic cell that drives only this repeater over more than
#    20 um of wire.
# Then a net on a path still within the margin, with one load and more than 30 ps of wire to it, gets a
# repeater halfway.
# A round of moves, and the repeaters, are kept only if the worst setup slack at SS and the total negative slack
# both gain and hold at FF keeps its margin, timed with the changed nets estimated from placement and every
# other net on the routed database's extraction. The routed result is timed again from its own extraction;
# where it is worse than the stage's input at SS or at FF, the stage gives its input instead (make setup-top,
# 5_7_setup).
source $::env(PROJECT_DIR)/flow/rast_lane/session.tcl
source $::env(PROJECT_DIR)/flow/rast_top/eco_common.tcl

set corners {slow fast}
set source 5_6_hold
set results $::env(RESULTS_DIR)
set spef $results/5_7_setup_before.spef
lane_open $results/$source.odb $corners $spef
set block [ord::get_db_block]
lane_report $::env(REPORTS_DIR)/5_7_setup_before.rpt "before the setup ECO ($source)" $corners

proc finish_copy {source} {
  foreach ext {odb sdc spef} {
    file copy -force $::env(RESULTS_DIR)/$source.$ext $::env(RESULTS_DIR)/5_7_setup.$ext
  }
  exit
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc eco_state {} {
  return [list [sta::worst_slack_scene $::slow max] [sta::total_negative_slack_scene_cmd $::slow max] \
    [sta::worst_slack_scene $::fast min]]
}
lassign [eco_state] input_wns input_tns input_hold
if {$input_wns >= 0} {
  puts "eco setup: no endpoint misses setup at SS"
  finish_copy $source
}

eco_begin $block

# A moved cell's nets keep their names in the database but are timed under new ones, so that the extraction,
# read again after each estimate, leaves them on their placement estimate.
set renamed {}
proc eco_rename {net} {
  set name [$net getName]
  if {[dict exists $::renamed $name] || [llength [$net getBTerms]] > 0} {
    return
  }
  $net rename ${name}_eco_moved
  dict set ::renamed $name $net
}
proc eco_time {} {
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
  return [eco_state]
}

proc eco_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
# the point of segment a-b nearest to p
proc eco_project {px py ax ay bx by} {
  set dx [expr {$bx - $ax}]
  set dy [expr {$by - $ay}]
  set length2 [expr {$dx * $dx + $dy * $dy}]
  if {$length2 == 0} {
    return [list $ax $ay]
  }
  set t [expr {max(0.0, min(1.0, (($px - $ax) * $dx + ($py - $ay) * $dy) / double($length2)))}]
  return [list [expr {$ax + $t * $dx}] [expr {$ay + $t * $dy}]]
}
proc eco_distance {ax ay bx by} {
  return [expr {hypot($bx - $ax, $by - $ay)}]
}
proc eco_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]] &&
    [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

# The move that the rules above ask for a repeater, as {x y why}, or an empty list.
proc eco_move {inst} {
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
  if {![[$driver_inst getMaster] isBlock] && ![eco_repeater $driver_inst] && $own ne "" && $other ne ""} {
    set weaker [expr {[lindex $other 2] < [lindex $own 2]}]
  }
  if {$weaker && [llength [$in_net getITerms]] == 2 && [eco_um [eco_distance $dx $dy $px $py]] > 20} {
    # beside the driver, 2 um towards the loads
    set length [eco_distance $dx $dy $cx $cy]
    set step [expr {$length > 0 ? min(1.0, 2000.0 / $length) : 0}]
    return [list [expr {$dx + $step * ($cx - $dx)}] [expr {$dy + $step * ($cy - $dy)}] \
      [format "%.1f um from its weaker driver %s" [eco_um [eco_distance $dx $dy $px $py]] [$driver_inst getName]]]
  }
  lassign [eco_project $px $py $dx $dy $cx $cy] qx qy
  set off [eco_um [eco_distance $px $py $qx $qy]]
  if {$off > 10} {
    return [list $qx $qy [format "%.1f um off the line from %s to its loads" $off [$driver_inst getName]]]
  }
  return {}
}

set moved {}
for {set round 0} {$round < 3} {incr round} {
  # the repeaters on the paths within the stage's margin, read whole before any slack query frees the paths
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ECO_SETUP_MARGIN) \
    -group_path_count 200 \
    -endpoint_path_count 3] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {![eco_repeater $db_inst] || [dict exists $moved [$db_inst getName]]} continue
      dict set candidates [$db_inst getName] $db_inst
    }
  }
  lassign [eco_state] wns tns hold
  set edits {}
  dict for {name inst} $candidates {
    set move [eco_move $inst]
    if {$move eq {}} continue
    lassign $move x y why
    # the cell's origin so that its input pin lands on the point
    lassign [[$inst findITerm A] getAvgXY] found px py
    lassign [$inst getLocation] ox oy
    set nx [expr {int($x - ($px - $ox))}]
    set ny [expr {int($y - ($py - $oy))}]
    lappend edits $inst [list $ox $oy]
    $inst setLocation $nx $ny
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        eco_rename $net
      }
    }
    puts [format "eco setup: round %d: %s %s: from (%.1f, %.1f) to (%.1f, %.1f) um" $round $name $why \
      [eco_um $ox] [eco_um $oy] [eco_um $nx] [eco_um $ny]]
  }
  if {[llength $edits] == 0} {
    puts "eco setup: round $round: no repeater to move"
    break
  }
  lassign [eco_time] new_wns new_tns new_hold
  puts [format \
    "eco setup: round %d: %d moves, setup %.2f to %.2f ps, TNS %.4f to %.4f ns, hold at FF %.2f to %.2f ps" $round \
    [expr {[llength $edits] / 2}] [expr {$wns * 1e12}] [expr {$new_wns * 1e12}] [expr {$tns * 1e9}] \
    [expr {$new_tns * 1e9}] [expr {$hold * 1e12}] [expr {$new_hold * 1e12}]]
  if {$new_wns > $wns && $new_tns > $tns && $new_hold >= min($hold, $::env(ECO_HOLD_MARGIN) * 1e-12)} {
    foreach {inst location} $edits {
      dict set moved [$inst getName] $location
    }
    if {$new_wns * 1e12 >= $::env(ECO_SETUP_MARGIN)} break
    continue
  }
  puts "eco setup: round $round: moves undone"
  foreach {inst location} $edits {
    $inst setLocation {*}$location
  }
  eco_time
  break
}

# Then a net on a path still within the margin that has one load and more than 30 ps of wire to it gets a
# repeater halfway, a buffer of its driver's cell where the driver is one, else a BUFx8 of the driver's Vt.
set repeaters {}
if {[lindex [eco_state] 0] * 1e12 < $::env(ECO_SETUP_MARGIN)} {
  set long {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ECO_SETUP_MARGIN) \
    -group_path_count 200 -endpoint_path_count 3] {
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
  lassign [eco_state] wns tns hold
  set count 0
  dict for {name entry} $long {
    lassign $entry net driver load wire
    set driver_master [[$driver getInst] getMaster]
    set master $driver_master
    if {[[$driver getInst] getMaster] eq "NULL" || ![eco_repeater [$driver getInst]] ||
        ![string match BUF* [$driver_master getName]]} {
      set vt [lane_vt [$driver_master getName]]
      set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_[expr {$vt eq "" ? "SL" : $vt}]]
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    set buffer [odb::dbInst_create $block $master eco_setup_repeater_$count]
    $buffer setLocation [expr {int(($dx + $lx) / 2)}] [expr {int(($dy + $ly) / 2)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block eco_setup_net_$count]
    $load disconnect
    $load connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    eco_rename $net
    lappend repeaters $buffer $net $load $out
    puts [format "eco setup: %s (%.1f ps of wire to %s/%s): %s halfway" $name $wire [[$load getInst] getName] \
      [[$load getMTerm] getName] [$buffer getName]]
    incr count
  }
  if {$count > 0} {
    lassign [eco_time] new_wns new_tns new_hold
    puts [format "eco setup: %d repeaters, setup %.2f to %.2f ps, TNS %.4f to %.4f ns, hold at FF %.2f to %.2f ps" \
      $count [expr {$wns * 1e12}] [expr {$new_wns * 1e12}] [expr {$tns * 1e9}] [expr {$new_tns * 1e9}] \
      [expr {$hold * 1e12}] [expr {$new_hold * 1e12}]]
    if {!($new_wns > $wns && $new_tns > $tns && $new_hold >= min($hold, $::env(ECO_HOLD_MARGIN) * 1e-12))} {
      puts "eco setup: repeaters taken out again"
      foreach {buffer net load out} $repeaters {
        $load disconnect
        $load connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
      }
      set repeaters {}
      eco_time
    }
  }
}
dict for {name net} $renamed {
  $net rename $name
}

if {[dict size $moved] == 0 && [llength $repeaters] == 0} {
  utl::warn FLW 9221 "eco setup: no repeater could be moved or added with a gain"
  finish_copy $source
}

eco_finish $block {} 5_7_setup "eco setup" 9222 [format "after the setup ECO (%d repeaters moved, %d added)" \
  [dict size $moved] [expr {[llength $repeaters] / 4}]] $corners $source
# the stage gives the better of its input and its result, each timed from its own extraction
lassign [eco_state] wns tns hold
if {$wns < $input_wns || $hold < min($input_hold, $::env(ECO_HOLD_MARGIN) * 1e-12)} {
  utl::warn FLW 9223 [format "eco setup: routed result setup %.2f ps, hold at FF %.2f ps, against %.2f and %.2f ps\
    before: the stage gives its input" [expr {$wns * 1e12}] [expr {$hold * 1e12}] [expr {$input_wns * 1e12}] \
    [expr {$input_hold * 1e12}]]
  finish_copy $source
}
