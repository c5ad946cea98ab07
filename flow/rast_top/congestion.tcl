# Global route of a placed top (CONGESTION_ODB) with the flow's layer settings, for the overflow by layer and a
# congestion map; CONGESTION_PNG set and run with QT_QPA_PLATFORM=offscreen openroad -gui for the picture.
read_db $::env(CONGESTION_ODB)
set work $::env(CONGESTION_WORK)
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) -verbose -congestion_report_file $work/congestion.rpt
write_guides $work/route.guide

if {[info exists ::env(CONGESTION_PNG)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width 900 $::env(CONGESTION_PNG)
}
exit
