# srams onto the leaf net of the nearest core register
set sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $x $y [$iterm getNet]]
}

foreach {iterm root} $::sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance ""
  foreach sink $sinks {
    lassign $sink sink_x sink_y net
    if {[$net getName] eq $root} continue
    set d [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best $net
    }
  }
  $iterm connect $best
  puts "sram clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [expr {$distance / 1000.0}] um away"
}

source $::env(PROJECT_DIR)/flow/scripts/post_cts.tcl
