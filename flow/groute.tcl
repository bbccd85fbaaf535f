# =============================================================================
# groute.tcl : global route and repair on its wires
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set corners {ss ff}
load_modes $build_dir/5_cts.odb $corners

# =============================================================================
# Settings
# =============================================================================

set layer_adjustment 0.25
set setup_margin     3
set hold_margin      14
set hold_cells       HB*xp67_ASAP7_75t_L

# =============================================================================
# Global route
# =============================================================================

set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
global_route -verbose -congestion_report_file $build_dir/reports/congestion_6_grt.rpt

estimate_parasitics -global_routing
time_built_tree
estimate_parasitics -global_routing
report_stage_timing

# =============================================================================
# Repair
# =============================================================================

# Repairs change the routes of the nets that they touch only, and the router
# stops with an error where their new routes leave overflow.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental

# =============================================================================
# Antennas
# =============================================================================

# The kit has no antenna rules, so this repairs only where a technology LEF
# brings them.
if {[check_antennas] > 0} {
  repair_antennas
  check_antennas
}

# =============================================================================
# Results
# =============================================================================

estimate_parasitics -global_routing
report_stage_timing
report_design_area
puts [format "slvt share %.1f %%" [report_vt_share]]

write_db  $build_dir/6_grt.odb
write_def $build_dir/6_grt.def
