# =============================================================================
# handoff_sdc.tcl : both modes' constraints as the routed block read them
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set handoff_dir $::env(HANDOFF_DIR)

# The final stage of the release 1.1 flow, or another one named
set final_stage 6_final
if {[info exists ::env(FINAL_STAGE)]} {
  set final_stage $::env(FINAL_STAGE)
}
set work_dir    $handoff_dir/work
file mkdir $work_dir

# =============================================================================
# Design
# =============================================================================

# The block is timed as report-final times it, at all three corners, so
# that each port budget's reference pin is the register nearest the mean
# arrival at every corner.
set corners {ss tt ff}
load_modes $build_dir/$final_stage.odb $corners
read_routed_parasitics $build_dir/$final_stage.spef $corners
time_built_tree
report_tns -max
report_tns -min

# =============================================================================
# Constraints
# =============================================================================

# The written files stand alone, without the sign-off helper that the
# project's constraints source. Two edits keep them free of corners: the
# driving cell names no library, so that it resolves at any corner, and the
# macros' derates, written once for each corner's view, stand once.
foreach mode {func shift} {
  set raw_file $work_dir/${top}_${mode}_raw.sdc
  write_sdc -mode $mode $raw_file

  set in [open $raw_file]
  set lines {}
  set seen {}
  foreach line [split [read $in] \n] {
    if {[string match "# libraries:*" $line] || [string match "*generated-by:*" $line]} {
      continue
    }
    if {[string match set_timing_derate* $line]} {
      if {[dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
    }
    lappend lines [regsub {^(set_driving_cell) -library \S+} $line {\1}]
  }
  close $in

  set sdc_file $handoff_dir/${top}_$mode.sdc
  set out [open $sdc_file w]
  puts $out "# ${top}_$mode.sdc : $mode mode of the routed block, written by make handoff"
  puts -nonewline $out [join $lines \n]
  close $out
  puts "constraints: $sdc_file"
}
