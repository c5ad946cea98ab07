# PICTURE_ODB names the database and PICTURE_PNG the image; run with QT_QPA_PLATFORM=offscreen openroad -gui
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# cells coloured by module, without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Module view" visible true
save_image -area $area -width 700 $::env(PICTURE_PNG)
exit
