source [file dirname [info script]]/settings.tcl
read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build_dir/3_place.odb"}]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# cells, macros, blockages and pins; the grid's met5 straps would hide the rest
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Layers/via4" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible [expr {![info exists ::env(PICTURE_WIRES)]}]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 800 $::env(PICTURE)
exit
