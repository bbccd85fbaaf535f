# =============================================================================
# picture_eco.tcl : ECO layout with its new cells marked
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
# one, off screen, and ends itself. New gates and flops go in the first
# highlight group, and only the cells are drawn.
foreach pattern {eco12_* u_regs.status\\\[3\\\]* u_regs.status_clear\\\[3\\\]* u_regs.status_clear_seen\\\[3\\\]*} {
  select -type Inst -name $pattern -highlight 0
}
gui::clear_selections
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The east edge between the cost register and the status flops
file mkdir [file dirname $image_file]
save_image -area {138 46 178.902 74} -resolution 0.03 $image_file
exit
