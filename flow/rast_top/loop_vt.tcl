# merge loop cells to SLVT
# The loop from the tiles' head flags through the merge choice to their pops has about fourteen levels of
# logic, and at RVT and LVT it misses by some 270 ps after placement. The plan allows SLVT on the loop's
# cells, so every cell on a path from a head flag to a pop is swapped here, ahead of placement.
set tiles [get_cells -filter "ref_name == rast_lane" *]
set pops [get_pins -of_objects $tiles -filter "name =~ head_pop*"]
set flags [get_pins -of_objects $tiles -filter "name =~ head_valid* || name =~ head_end* || name =~ head_null*"]

set from_flags [dict create]
foreach cell [get_fanout -from $flags -flat -only_cells] {
  dict set from_flags [get_full_name $cell] 1
}

set swapped 0
foreach cell [get_fanin -to $pops -flat -only_cells] {
  if {![dict exists $from_flags [get_full_name $cell]]} continue
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} continue
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL" || $master eq ""} continue
  $inst swapMaster $master
  incr swapped
}
utl::info FLW 1 "merge loop: $swapped cells swapped to SLVT"
if {$swapped == 0} {
  utl::error FLW 2 "merge loop: no cell found between the tiles' head flags and pops"
}
