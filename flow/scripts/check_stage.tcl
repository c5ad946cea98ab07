# CHECK_ODB names the database, CHECK_SDC its constraint files and CHECK_LIBS any Liberty beyond the kit's.
# CHECK_CTS set means the tree is built, so that the port budgets count from its mean arrival.
set failures {}
suppress_message STA 1111
suppress_message STA 1212

foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : ""}] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CTS)]} {
  set ::clock_tree_built 1
}

# constraints
foreach sdc $::env(CHECK_SDC) {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {[string match {*WARNING STA-*} $line] || [string match {*ERROR STA-*} $line]} {
      lappend failures "[file tail $sdc]: $line"
    }
  }
}

if {[info exists ::env(CHECK_CTS)]} {
  set_propagated_clock [all_clocks]
}

# endpoints
utl::teeStringBegin
check_setup -verbose
set text [string trim [utl::teeStringEnd]]
if {$text ne ""} {
  lappend failures "check_setup: [lindex [split $text "\n"] 0]"
}

# macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is rotated ([$inst getOrient])"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
# Before legalisation no cell sits on a rail, so only the grid itself is traced then.
set scope {}
if {[catch {check_placement} message]} {
  set scope -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName] {*}$scope} message]} {
    lappend failures "grid [$net getName]: $message"
  }
}

puts "check: [llength [$block getInsts]] instances, [expr {[llength $macros] / 2}] macros, $unconnected unconnected supply pins"
if {[llength $failures]} {
  foreach failure $failures {
    puts "check: FAIL $failure"
  }
  exit 1
}
puts "check: PASS"
