# =============================================================================
# picture_spares.tcl : final layout's cells with the spare groups marked
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set def_file   $::env(PICTURE_DEF)
set image_file $::env(PICTURE_FILE)

read_physical_views
read_def $def_file

foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# The selection commands need the viewer's window, so this script runs with
# one, off screen, and ends itself. The spares go in the first highlight
# group, and only the cells are drawn.
select -type Inst -name spare_* -highlight 0
gui::clear_selections
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

file mkdir [file dirname $image_file]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution 0.2 $image_file
exit
