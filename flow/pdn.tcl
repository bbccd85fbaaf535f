# =============================================================================
# pdn.tcl : rails, M5 to M9 mesh and macro straps
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
load_design $build_dir/1_floorplan.odb

# =============================================================================
# Nets
# =============================================================================

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Most of the drop is in the rails between M5 straps, hence their pitch of
# 2.7 um. M8 and M9 carry nothing else and are dense.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.320 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.800 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.800 -offset 4.000

# Via arrays of the stock pitch break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Macro grid
# =============================================================================

# M5 straps across each macro land on its M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.728 -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db  $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
