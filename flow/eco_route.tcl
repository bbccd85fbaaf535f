# =============================================================================
# eco_route.tcl : ECO routes spliced into the patched layout
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

# The patched DEF takes the routes of the touched nets from the session that
# held every other wire, and the design is read again from it.
set spliced_def $build_dir/7_route_spliced.def
exec python3 scripts/def_splice.py $build_dir/7_patch.def $build_dir/7_hold.def \
  $build_dir/7_patch_nets.txt $spliced_def >@ stdout 2>@ stderr

set corners {ss ff}
read_timing_views $corners
read_physical_views
read_def $spliced_def
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty $::liberty_files($corner)
}
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFF*_SL SDF*_SL}
set_layers
set block [ord::get_db_block]

# DEF carries no dont_touch, so the unused spare gates, the tie cells and the
# tie nets get theirs back, as the placement stage gave it.
set kept 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_g*_tie_* [$net getName]]} {
        set used 1
      }
    }
    if {!$used} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
foreach net [$block getNets] {
  if {[string match spare_g*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: $kept unused spare gates and tie cells kept dont_touch"

# =============================================================================
# Checks
# =============================================================================

connect_supplies
check_placement -verbose
set drc_file $build_dir/reports/drc_7_route.rpt
detailed_route -check_only -output_drc $drc_file
puts "eco: [marker_count $drc_file] markers in the spliced layout"
check_antennas -report_file $build_dir/reports/antenna_7_route.rpt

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
