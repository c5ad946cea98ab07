# Last setup repair on the routed top, after the hold ECO: the repeater rules of repeater_moves.tcl on the paths
# within the stage's margin (ECO_SETUP_MARGIN) at SS, then legalization of the changed cells and routing of their
# nets again (make setup-top, 5_7_setup). Sizing did not serve here: an earlier form of this stage sized seven
# cells on top-17's merge-loop misses, which read -12.3 ps at its own estimate and -19.9 ps once routed, and
# splitting the OR4x1 on those paths into NOR2 and NAND2 gained 2.7 ps at the estimate, since its input slew
# comes from 80 um of wire before it.
# A round of moves, and the repeaters, are kept only where repeater_moves.tcl's test passes, timed with the
# changed nets estimated from placement and every other net on the routed database's extraction. The routed
# result is timed again from its own extraction; where it is worse than the stage's input at SS or at FF, the
# stage gives its input instead and keeps its own result as 5_7_setup_rejected.odb.
# On top-17 the rules moved seven repeaters and added one (-17.5 to +5.0 ps at the estimate), but the routed
# result read -30.9 ps: the moved repeaters' long nets were routed again among the finished wires of the spine,
# where place22455's 120 um to the moved wire43077 came out at 113.6 ps (46.4 ps of wire before), and the stage
# gave its input. The same rules now run in the global-route hook, where every net is still routed afterwards,
# and this stage takes what they leave.
source $::env(PROJECT_DIR)/flow/rast_lane/session.tcl
source $::env(PROJECT_DIR)/flow/rast_top/repeater_moves.tcl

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

proc eco_state {} {
  return [rm_state]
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

set moved {}
for {set round 0} {$round < 3} {incr round} {
  set before [eco_state]
  set edits [rm_apply [rm_candidates slow $::env(ECO_SETUP_MARGIN) $moved] "eco setup: round $round" eco_rename]
  if {[llength $edits] == 0} {
    puts "eco setup: round $round: no repeater to move"
    break
  }
  set after [eco_time]
  rm_describe "eco setup: round $round: [expr {[llength $edits] / 2}] moves" $before $after
  if {[rm_gains $before $after $::env(ECO_HOLD_MARGIN)]} {
    foreach {inst location} $edits {
      dict set moved [$inst getName] $location
    }
    if {[lindex $after 0] * 1e12 >= $::env(ECO_SETUP_MARGIN)} break
    continue
  }
  puts "eco setup: round $round: moves undone"
  rm_undo $edits
  eco_time
  break
}

set repeaters {}
if {[lindex [eco_state] 0] * 1e12 < $::env(ECO_SETUP_MARGIN)} {
  set before [eco_state]
  set repeaters [rm_add_halfway [rm_long_nets slow $::env(ECO_SETUP_MARGIN)] eco_setup_repeater "eco setup" \
    eco_rename]
  if {[llength $repeaters] > 0} {
    set after [eco_time]
    rm_describe "eco setup: [expr {[llength $repeaters] / 4}] repeaters" $before $after
    if {![rm_gains $before $after $::env(ECO_HOLD_MARGIN)]} {
      puts "eco setup: repeaters taken out again"
      rm_remove_halfway $repeaters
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
  file rename -force $results/5_7_setup.odb $results/5_7_setup_rejected.odb
  finish_copy $source
}
