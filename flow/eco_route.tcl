# =============================================================================
# eco_route.tcl : detailed route of the ECO
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set corners {ss ff}
load_modes $build_dir/7_patch.odb $corners
set block [ord::get_db_block]

# =============================================================================
# Detailed route
# =============================================================================

# The nets whose pins changed lost their wires at the patch, and the router
# keeps every other wire it finds. No cell may be added, so the antenna
# check only reports, and fill stays as it was.
set drc_file $build_dir/reports/drc_7_route.rpt
file mkdir [file dirname $drc_file]
detailed_route -output_drc $drc_file -verbose 1
puts "eco: [marker_count $drc_file] markers left after detailed route"
check_antennas -report_file $build_dir/reports/antenna_7_route.rpt
connect_supplies
check_placement -verbose

# =============================================================================
# Results
# =============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef
read_routed_parasitics $build_dir/7_route.spef $corners
time_built_tree
puts "eco: after detailed route"
report_stage_timing
report_check_types -max_slew -max_capacitance -violators
report_design_area
puts [format "slvt share %.1f %%" [report_vt_share]]

# Routed length of each net whose pins changed
set channel [open $build_dir/7_patch_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts [format "eco: routed %-32s %8.2f um" $name [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}
close $channel

write_db  $build_dir/7_route.odb
write_def $build_dir/7_route.def
