# =============================================================================
# picture_eco.tcl : ECO layout with its used spares and new wires
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set def_file   $::env(PICTURE_DEF)
set image_file $::env(PICTURE_FILE)
set nets_file  $::env(PICTURE_NETS)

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
# one, off screen, and ends itself. The used spares go in the first
# highlight group and the nets whose pins changed in the second. Layers are
# hidden, so only the cells' outlines and the highlights are drawn.
set channel [open $::env(PICTURE_USED)]
foreach line [split [read $channel] \n] {
  if {[llength $line] > 0 && ![string match "#*" $line]} {
    select -type Inst -name [lindex $line 0] -highlight 0
  }
}
close $channel

set channel [open $nets_file]
foreach name [split [string trim [read $channel]] \n] {
  select -type Net -name $name -highlight 1
}
close $channel

gui::clear_selections
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false

# The east edge round groups 20 and 28 and the status registers
file mkdir [file dirname $image_file]
save_image -area {140 30 178.902 80} -resolution 0.04 $image_file
exit
