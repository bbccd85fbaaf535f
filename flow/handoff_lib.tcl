# =============================================================================
# handoff_lib.tcl : Liberty view of the routed block at one corner
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set corner      $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

# The final stage of the release 1.1 flow, or another one named
set final_stage 6_final
if {[info exists ::env(FINAL_STAGE)]} {
  set final_stage $::env(FINAL_STAGE)
}
set work_dir    $handoff_dir/work
file mkdir $work_dir

# =============================================================================
# Constraints
# =============================================================================

# The model writer counts a port's driving cell into every arc, the clock
# port's too, so the view is written from the functional constraints without
# their set_driving_cell lines. The copy is the only one read here.
set in [open $::env(SDC_FUNC)]
set kept {}
set dropped 0
foreach line [split [read $in] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
close $in
if {!$dropped} {
  error "no set_driving_cell line in $::env(SDC_FUNC)"
}
set ::env(SDC_FUNC) $work_dir/${top}_views_$corner.sdc
set out [open $::env(SDC_FUNC) w]
puts -nonewline $out [join $kept \n]
close $out
puts "constraints: $::env(SDC_FUNC), $dropped set_driving_cell lines left out"

# =============================================================================
# Design
# =============================================================================

# One corner a session: with several loaded, every view gets the slow
# corner's clock to output. The kit has one set of extraction rules, so the
# one SPEF serves every corner, as at sign-off.
load_design $build_dir/$final_stage.odb $corner
read_spef $build_dir/$final_stage.spef

# As time_built_tree does for the functional mode alone: the port budgets
# count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_tns -max
report_tns -min

# =============================================================================
# View
# =============================================================================

set raw_file $work_dir/${top}_${corner}_raw.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $raw_file

# The writer's own stamp line is dropped, so the view names only the make
# target that writes it.
set in [open $raw_file]
set text [join [lsearch -all -inline -not [split [read $in] \n] {*generated-by:*}] \n]
close $in
if {[regexp -nocase {\m(date|\d\d:\d\d:\d\d)\M} $text]} {
  error "$raw_file holds a date"
}

set name [string toupper $corner]
set header [join [list \
  "/* ${top}_$corner.lib : $top at $name, functional mode, written by make handoff." \
  "   From the routed database and its one extraction (the kit has one set of" \
  "   rules, read at every corner), clocks propagated through the tree, ports" \
  "   without drivers. */" ""] \n]
set lib_file $handoff_dir/${top}_$corner.lib
set out [open $lib_file w]
puts -nonewline $out $header$text
close $out

# =============================================================================
# Summary
# =============================================================================

# Insertion delay of the clock pin at the smallest input slew of its table
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    error "no ${kind}_clock_tree_path in $raw_file"
  }
  puts [format "view %s: core_clk insertion %s %.1f ps" $corner $kind $value]
}
puts "view: $lib_file"
