# =============================================================================
# scenes.tcl : both modes at each corner, and stage summaries
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# =============================================================================
# Modes
# =============================================================================

# The functional mode comes with the design, and shift gets a scene of its
# own at each corner.
proc load_modes {input corners} {
  load_design $input $corners
  read_sdc -mode shift $::env(SDC_SHIFT)
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty $::liberty_files($corner)
  }
}

# Port budgets count from the mean arrival of the built tree, which the
# constraints measure only once clock_tree_built is set. They are read again
# after the parasitics, since input delays that already have a reference pin
# can't be replaced.
proc time_built_tree {} {
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode $::env(SDC_[string toupper $mode])
  }
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Parasitics
# =============================================================================

# The kit has one set of extraction rules. The file is read for each scene
# on its own, because a single read for all corners has left hold at the
# fast corner a few picoseconds off.
proc read_routed_parasitics {spef_file corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef_file
    read_spef -corner shift_$corner $spef_file
  }
}

# =============================================================================
# Summaries
# =============================================================================

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc report_vt_share {} {
  set counts {}
  set total 0
  foreach inst [standard_cells] {
    regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> tag
    dict incr counts $tag
    incr total
  }
  foreach tag [lsort [dict keys $counts]] {
    set count [dict get $counts $tag]
    puts [format "cells %-5s %7d  %5.1f %%" $tag $count [expr {100.0 * $count / $total}]]
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  return [expr {100.0 * $slvt / $total}]
}

proc report_stage_timing {} {
  foreach {scene check} {ss max ff min ss min shift_ss max shift_ff min shift_ss min} {
    set paths [find_timing_paths -scenes $scene -path_delay $check -sort_by_slack \
      -group_path_count 1]
    set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    puts [format "slack %-9s %-5s %8s ps" $scene $kind $worst]
  }
  report_tns -max
  report_tns -min
}

proc marker_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
