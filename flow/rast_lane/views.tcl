# One corner a session, because with several loaded every view takes the slow clock-to-output.
set design $::env(DESIGN_NAME)
set view_corner $::env(VIEW_CORNER)
set stem [expr {[info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) ne "" ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set stage [string index $stem 0]

# A level with macros names their typical views in view_typical_macros before it sources this script.
if {![info exists view_typical_macros]} {
  set view_typical_macros {}
}
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) $view_corner
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $view_typical_macros]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(LAYER_PARASITICS_FILE)

# parasitics
if {$stage >= 6} {
  read_spef -corner $view_corner $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}

# The views are written with undriven inputs, because write_timing_model adds the driver into every arc, the
# clock's too. The tile's constraints leave the driver out themselves, and the top's set it unconditionally,
# so set_driving_cell does nothing while they are read.
set ::LANE_VIEWS 1
if {$stage >= 4} {
  set ::clock_tree_built 1
}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TIMING_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Inputs are timed at the slew that the view allows on its pins. Built at zero slew, the bus inputs' setup arcs
# were 29 ps shorter than at 100 ps, and flat timing of top-11 read -65.3 ps on a bus input that saw 320 ps. The
# fast view stays at zero slew, because a slower input makes the tile's hold arcs shorter.
set pin_slew 100
if {$view_corner ne "fast"} {
  set_input_transition $pin_slew [all_inputs -no_clocks]
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_timing_model -scene $view_corner -library_name ${design}_$view_corner -cell_name $design \
  $::env(RESULTS_DIR)/${design}_$view_corner.lib

# The written view has no slew limit on its pins, so the level above left the nets into a tile unrepaired: at
# the routed top-10, half of the tiles' input pins saw more than 228 ps and some 909 ps at SS. The view carries
# the slew at which its inputs were timed as its limit.
set limit $pin_slew
set view_file $::env(RESULTS_DIR)/${design}_$view_corner.lib
set file [open $view_file]
set text [read $file]
close $file
if {![regsub {\n(  nom_voltage[^\n]*\n)} $text "\n\\1  default_max_transition : $limit;\n" text]} {
  error "views: no nom_voltage line in $view_file"
}
set file [open $view_file w]
puts -nonewline $file $text
close $file
puts "views: default_max_transition $limit on the pins of $view_file"
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
