# Layout picture of a level for the README

set level $::env(LEVEL)
set stage $::env(STAGE)
set picture $::env(PICTURE)

read_db build/$level/$stage.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Cells and macros only, unless the wires are asked for
if {![info exists ::env(WIRES)]} {
  gui::set_display_controls "Layers/*" visible false
}
save_image -resolution 0.15 -area [list 0 0 $width $height] $picture
