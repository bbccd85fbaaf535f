# =============================================================================
# eco.tcl : timing repair on the routed and extracted block
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set corners {ss ff}
load_modes $build_dir/6_clock.odb $corners

set block [ord::get_db_block]

# =============================================================================
# Settings
# =============================================================================

# Sign-off read hold about 1.5 ps below this timer on the same layout (run
# signoff-9), so the margin stands 4 ps above the 10 ps target.
set setup_margin 0
set hold_margin  14
set hold_cells   HB*xp67_ASAP7_75t_L

# =============================================================================
# Extracted timing
# =============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_clock.spef
read_routed_parasitics $build_dir/6_clock.spef $corners
time_built_tree

puts "eco: before"
report_stage_timing
report_check_types -max_slew -max_capacitance -violators

# =============================================================================
# Netlist snapshot
# =============================================================================

# Each net is remembered by its pins and their cells' masters, so that every
# net that the repair touches can have its wires taken off afterwards.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

set before {}
foreach net [signal_nets] {
  dict set before [$net getName] [net_signature $net]
}

# =============================================================================
# Repair
# =============================================================================

# Fillers make way for the new cells, and the cells already placed are
# locked, so that only new and resized cells move in legalisation.
remove_fillers
set cell_count [llength [$block getInsts]]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Hold repair by default also pads ends that already meet the margin by a
# little. On route-6 that took 1,417 cells for the 55 ends under the margin;
# with the misses alone it took 59 (runs/route-7.rst).
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# The router keeps every wire it finds, so a net whose pins changed loses its
# old wires and is routed again.
set changed 0
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: [expr {[llength [$block getInsts]] - $cell_count}] cells added, $changed nets to route again"
global_route -end_incremental

# =============================================================================
# Detailed route
# =============================================================================

set drc_file $build_dir/reports/drc_6_eco.rpt
detailed_route -output_drc $drc_file -verbose 1
puts "eco: [marker_count $drc_file] markers left after detailed route"

set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# =============================================================================
# Results
# =============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
read_routed_parasitics $build_dir/6_eco.spef $corners
puts "eco: after"
report_stage_timing
report_check_types -max_slew -max_capacitance -violators
report_design_area
puts [format "slvt share %.1f %%" [report_vt_share]]

write_db  $build_dir/6_eco.odb
write_def $build_dir/6_eco.def
