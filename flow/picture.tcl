# =============================================================================
# picture.tcl : placed layout with macros and cell density
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set def_file $build_dir/4_place.def
if {[info exists ::env(PICTURE_DEF)]} {
  set def_file $::env(PICTURE_DEF)
}
set image_file doc/figures/kingcup_obmc_placed.png
if {[info exists ::env(PICTURE_FILE)]} {
  set image_file $::env(PICTURE_FILE)
}

read_physical_views
read_def $def_file

# The viewer takes one display option without a window, so the supply
# straps, which would hide the cells, are dropped from this copy.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

file mkdir [file dirname $image_file]
if {[info exists ::env(PICTURE_MODE)] && $::env(PICTURE_MODE) eq "routed"} {
  save_image -resolution 0.2 $image_file
} else {
  gui::set_heatmap Placement rebuild
  save_image -resolution 0.2 -display_option {{Heat Maps/Placement Density} true} $image_file
}
