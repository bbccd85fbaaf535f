# =============================================================================
# wrapper_place.tcl : the views check's wrapper, placed with its clock tree
# =============================================================================

source [file join [file dirname [info script]] wrapper_common.tcl]
load_wrapper ss $check_dir/$wrapper.v

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# =============================================================================
# Floorplan
# =============================================================================

# The block stands in the middle of a ring of rows that holds the port
# registers, each side 40 rows wide, on no grid of its own.
set ring   10.8
set master [[ord::get_db] findMaster $top]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die_x  [expr {$width + 2 * $ring}]
set die_y  [expr {$height + 2 * $ring}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_x $die_y] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_x - $core_margin}] [expr {$die_y - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

place_macro -macro_name u_block -location [list $ring $ring] -orientation R0
puts [format "wrapper: die %.3f x %.3f um, block at (%.1f, %.1f)" $die_x $die_y $ring $ring]

# =============================================================================
# Placement
# =============================================================================

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_placement -density 0.5
detailed_placement

# =============================================================================
# Clock tree
# =============================================================================

# The tree builder takes the block's clock pin as a sink whose insertion
# delay is the view's, so the port registers are clocked about as late as
# the block's own registers.
estimate_parasitics -placement
clock_tree_synthesis -apply_ndr none
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_tns -max
report_tns -min

write_db $check_dir/$wrapper.odb
