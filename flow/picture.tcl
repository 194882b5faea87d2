# Writes the layout picture of a database for the README (run with -gui).
set build $::env(BUILD)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_db $build/$stage.odb

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
gui::fit
save_image -resolution 3.0 -area $area [file normalize $build/reports/[file tail $stage].png]
exit
