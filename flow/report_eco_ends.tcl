# =============================================================================
# report_eco_ends.tcl : paths to the ends that the ECO changed
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set corners {ss ff}
load_modes $build_dir/8_final.odb $corners
read_routed_parasitics $build_dir/8_final.spef $corners
time_built_tree

# The data pins of the three used spare flops and of the read data flop
# whose next state changed, in functional mode
set ends {
  spare_g20_flop_0/D
  spare_g28_flop_0/D
  spare_g28_flop_1/D
  u_regs.s_axi_rdata\[4\]$_DFFE_PP_/D
}

set report [open $build_dir/reports/eco_ends.rpt w]
puts $report [format "%-36s %-12s %9s %-12s %9s" end "setup scene" "slack ps" "hold scene" "slack ps"]
foreach end $ends {
  set pin [get_pins $end]
  set setup [lindex [find_timing_paths -to $pin -scenes ss -path_delay max -group_path_count 1] 0]
  set hold  [lindex [find_timing_paths -to $pin -scenes ff -path_delay min -group_path_count 1] 0]
  puts $report [format "%-36s %-12s %9.1f %-12s %9.1f" [get_full_name $pin] ss \
    [get_property $setup slack] ff [get_property $hold slack]]
}
close $report
puts [read [open $build_dir/reports/eco_ends.rpt]]

foreach end $ends {
  report_checks -to [get_pins $end] -scenes ss -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
  report_checks -to [get_pins $end] -scenes ff -path_delay min -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}
