# =============================================================================
# route.tcl : detailed route and fill
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set corners {ss ff}
load_modes $build_dir/6_grt.odb $corners

# =============================================================================
# Detailed route
# =============================================================================

# The router weighs nets by slack, so the timing of the built tree is set up
# first on the global routes.
estimate_parasitics -global_routing
time_built_tree

set drc_file $build_dir/reports/drc_6_route.rpt
detailed_route -output_drc $drc_file -verbose 1

set markers [marker_count $drc_file]
puts "route: $markers markers left after detailed route"

# =============================================================================
# Antennas
# =============================================================================

# Without rules in the technology LEF there is nothing to find.
if {[check_antennas -report_file $build_dir/reports/antenna_6_route.rpt] > 0} {
  repair_antennas
  detailed_route -output_drc $drc_file -verbose 1
  set markers [marker_count $drc_file]
  check_antennas -report_file $build_dir/reports/antenna_6_route.rpt
}

# =============================================================================
# Fill
# =============================================================================

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. Each flavour needs its own beside its cells.
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
connect_supplies
check_placement -verbose

write_db  $build_dir/6_route.odb
write_def $build_dir/6_route.def
