suppress_msg 1111 1212

proc result {args} {
  puts "RESULT [join $args]"
}

proc read_parasitics {} {
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  if {$::env(FLAT_LANE_SPEF) ne ""} {
    foreach lane $::env(FLAT_LANES) {
      read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach verilog $::env(FLAT_NETLISTS) {
  read_verilog $verilog
}
link_design rast_top

set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::SIGNOFF_CORNER $::env(FLAT_CORNER)
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}

# parasitics before the constraints, so that the mean clock arrival sees them
read_parasitics
read_sdc $::env(FLAT_SDC)

# A clock gate with SE held at 1 passes no edge in OpenSTA and would leave every gated register untimed in
# shift. The scan enable is therefore held at the scan flops' own SE pins and left free at the gates.
if {$::env(FLAT_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach inst [get_cells -hierarchical *] {
    if {[string match SDF* [get_property $inst ref_name]]} {
      lappend enables [get_pins [get_full_name $inst]/SE]
    }
  }
  set_case_analysis 1 $enables
  result scan_enables [llength $enables]
}
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# The constraints set port loads after the top's parasitics were read, which OpenSTA times wrongly until
# they are read again.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
# A driver with no load has nothing to annotate: the clock tree's dummy loads, and ports that a tile leaves
# unread. Those are counted apart.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
set idle 0
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $name -> partly]} {
    puts $line
    set section [expr {$partly eq "" ? "whole" : "partial"}]
    continue
  }
  if {$name eq "" || $section ne "whole"} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads] == 0} {
    incr idle
  } else {
    incr unannotated
    puts "unannotated driver: $name"
  }
}
result unannotated $unannotated
result idle_drivers $idle

# summary
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
result setup [sta::format_time $setup 1]
result hold [sta::format_time $hold 1]
report_tns -max
report_tns -min
report_checks -path_delay max -format full -digits 1
report_checks -path_delay min -format full -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

# endpoints without a check
check_setup -verbose -unconstrained_endpoints > $::env(FLAT_OUT).unconstrained
set handle [open $::env(FLAT_OUT).unconstrained]
set text [read $handle]
close $handle
result unconstrained [expr {[regexp {There are (\d+) unconstrained endpoints} $text -> count] ? $count : 0}]

# merge loop, from any tile's head flags into each tile's pops
if {$::env(FLAT_MODE) eq "func"} {
  set flags {}
  foreach lane $::env(FLAT_LANES) {
    foreach port {head_valid head_end head_null} {
      lappend flags {*}[get_pins $lane/$port*]
    }
  }
  foreach lane $::env(FLAT_LANES) {
    set pops [get_pins $lane/head_pop*]
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -through $flags -through $pops -group_path_count 1]
      if {![llength $ends]} {
        result loop $lane $side none
        continue
      }
      set end [lindex $ends 0]
      result loop $lane $side [format %.1f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
  }
  report_checks -path_delay max -through $flags -through [get_pins */head_pop*] -format full -digits 1
}
result done
