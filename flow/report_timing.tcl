# =============================================================================
# report_timing.tcl : timing of a stage at SS and FF, both modes
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set corners {ss ff}
load_modes $build_dir/$stage.odb $corners

# Extracted parasitics where the stage has them, else the global routes or
# the placement.
set spef_file $build_dir/$stage.spef
if {[file exists $spef_file]} {
  read_routed_parasitics $spef_file $corners
  set parasitics "extracted ($stage.spef)"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Clocks stay ideal until the tree is built. Once it stands, they are
# propagated and the port budgets count from its mean arrival.
set tree_built 1
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]]] {
  if {[get_property $pin is_register_clock]} {
    set tree_built 0
  }
}
if {$tree_built} {
  time_built_tree
}

set report_file $build_dir/reports/timing_$stage.rpt
set report [open $report_file w]

proc title {text} {
  set rule [string repeat = 78]
  puts $::report "\n$rule\n$text\n$rule"
}

proc ps {value} {
  return [format %.1f $value]
}

proc paths {args} {
  return [find_timing_paths -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
}

proc filter_ports {ports pattern} {
  set kept {}
  foreach port $ports {
    if {[string match $pattern [get_full_name $port]]} {
      lappend kept $port
    }
  }
  return $kept
}

proc capture {args} {
  tee -variable ::captured -quiet $args
  puts $::report $::captured
}

# =============================================================================
# Summary
# =============================================================================

title "Summary (ps)"
puts $report "stage $stage, parasitics $parasitics, clocks [expr {$tree_built ? "propagated" : "ideal"}]\n"
puts $report [format "%-6s %-6s %-6s %9s %11s %8s" mode corner check WNS TNS failing]
foreach {mode scene check} {
  func  ss       max
  func  ff       min
  func  ss       min
  shift shift_ss max
  shift shift_ff min
  shift shift_ss min
} {
  set failing [paths -scenes $scene -path_delay $check -slack_max 0]
  set worst   [expr {[llength $failing] ? [get_property [lindex $failing 0] slack] : 0.0}]
  set total   0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  if {![llength $failing]} {
    set first [find_timing_paths -scenes $scene -path_delay $check -sort_by_slack]
    if {[llength $first]} {
      set worst [get_property [lindex $first 0] slack]
    }
  }
  set corner [string map {shift_ {}} $scene]
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  puts $report [format "%-6s %-6s %-6s %9s %11s %8d" $mode $corner $kind \
    [ps $worst] [ps $total] [llength $failing]]
}

# =============================================================================
# Port groups
# =============================================================================

title "Port groups, func mode (ps)"
puts $report [format "%-10s %-6s %10s %10s" ports side "setup ss" "hold ff"]
foreach pattern {cand_* nbr_* res_* s_axi_* cfg_clk_en} {
  foreach side {in out} {
    set ports [expr {$side eq "in" ? [all_inputs] : [all_outputs]}]
    set ports [filter_ports $ports $pattern]
    if {![llength $ports]} {
      continue
    }
    set direction [expr {$side eq "in" ? "-from" : "-to"}]
    set slacks {}
    foreach {scene check} {ss max ff min} {
      set path [find_timing_paths $direction $ports -scenes $scene -path_delay $check \
        -sort_by_slack]
      lappend slacks [expr {[llength $path] ? [ps [get_property [lindex $path 0] slack]] : "-"}]
    }
    puts $report [format "%-10s %-6s %10s %10s" $pattern $side {*}$slacks]
  }
}

# =============================================================================
# Clock depth of the worst setup paths
# =============================================================================

# Cells of a clock path from the register clock pin back to the clock port,
# or "-" for a port's side, which has no tree of its own.
proc clock_depth {pins} {
  if {[llength $pins] < 2} {
    return -
  }
  set cells 0
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  return $cells
}

title "Clock depth, func mode at SS, 200 worst setup endpoints"
if {$tree_built} {
  set worst_paths [lrange [paths -scenes ss -path_delay max -group_path_count 200] 0 199]
  set counted 0
  set differing {}
  set histogram {}
  foreach path $worst_paths {
    # The launch path runs from the register output back through its clock
    # pin, the capture path from the clock pin.
    set launch [clock_depth [lrange [[[$path path] start_path] pins] 1 end]]
    set target [$path target_clk_path]
    set capture [expr {$target eq "NULL" ? "-" : [clock_depth [$target pins]]}]
    if {$launch eq "-" || $capture eq "-"} {
      continue
    }
    incr counted
    dict incr histogram [expr {$capture - $launch}]
    if {$capture != $launch} {
      lappend differing [list [get_property $path slack] $launch $capture \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $report "[llength $worst_paths] paths, $counted between registers, [expr {[llength $worst_paths] - $counted}] from or to a port"
  puts $report "[llength $differing] of $counted with launch and capture clock paths of different depth\n"
  puts $report [format "%-22s %6s" "capture minus launch" paths]
  foreach difference [lsort -integer [dict keys $histogram]] {
    set sign [expr {$difference > 0 ? "+" : ""}]
    puts $report [format "%-22s %6d" $sign$difference [dict get $histogram $difference]]
  }
  if {[llength $differing]} {
    puts $report "\nworst paths of different depth (ps)"
    puts $report [format "%9s %6s %7s  %s" slack launch capture "start -> end"]
    foreach entry [lrange [lsort -real -index 0 $differing] 0 4] {
      lassign $entry slack launch capture start end
      puts $report [format "%9s %6d %7d  %s -> %s" [ps $slack] $launch $capture $start $end]
    }
  }
} else {
  puts $report "no clock tree at $stage"
}

# =============================================================================
# Setup by unit
# =============================================================================

# Endpoints are grouped by the instance path of their register, with
# generate indexes removed, so a long stage shows as one line.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  set dot [string last . $inst]
  set unit [expr {$dot < 0 ? "(top)" : [string range $inst 0 [expr {$dot - 1}]]}]
  return [regsub -all {\[\d+\]} $unit {}]
}

title "Setup at SS by unit, func mode, 2000 worst endpoints (ps)"
set units {}
foreach path [paths -scenes ss -path_delay max -group_path_count 2000] {
  set unit [unit_of [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 0 $path]
  }
  lassign [dict get $units $unit] worst count failing first
  dict set units $unit [list $worst [incr count] [expr {$failing + ($slack < 0)}] $first]
}
puts $report [format "%-52s %9s %6s %7s  %s" unit worst paths failing "worst start"]
set rows {}
dict for {unit entry} $units {
  lappend rows [list $unit {*}$entry]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row unit worst count failing path
  puts $report [format "%-52s %9s %6d %7d  %s" $unit [ps $worst] $count $failing \
    [unit_of [get_property $path startpoint]]]
}

# =============================================================================
# Setup by path class
# =============================================================================

# Each endpoint of the functional mode at SS goes to the first class whose
# pattern matches its register, or its start or end when that is a port or a
# macro pin. The classes follow the data flow from the ports to the result.
set path_classes {
  port        {^[^/]+$}                           "port paths"
  macro       {\.u_macro/}                        "macro paths"
  input       {^u_blend\.u_input\.}                "candidate input and blend setup"
  buffer      {^u_blend\.u_buffer\.}               "neighbour buffer"
  blend       {\.u_lane\.}                         "blend lane weighted sums"
  row_first   {\.u_row\.level1}                    "residual and row level 1"
  row         {\.u_row\.}                          "row levels 2 and 3"
  transpose   {\.u_tile\.}                         "transpose writes"
  col_first   {\.u_col\.level1}                    "column reads and level 1"
  col         {\.u_col\.}                          "column levels 2 and 3"
  reduce      {^u_satd\.u_reduce\.}                "SATD reduction"
  cost        {^u_cost\.}                           "cost, accumulator and compare"
  result      {^u_result\.}                         "result queue"
  control     {.}                                  "registers and control"
}

proc class_of {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  foreach {key pattern label} $::path_classes {
    if {$key eq "port"} {
      if {[regexp $pattern $start] || [regexp $pattern $end]} {
        return $key
      }
    } elseif {$key eq "macro"} {
      if {[regexp $pattern $start] || [regexp $pattern $end]} {
        return $key
      }
    } elseif {[regexp $pattern $end]} {
      return $key
    }
  }
  return control
}

set class_margin 50.0
title "Setup at SS by path class, func mode (ps)"
set tallies {}
foreach path [paths -scenes ss -path_delay max -slack_max $class_margin] {
  set key [class_of $path]
  set slack [get_property $path slack]
  if {![dict exists $tallies $key]} {
    dict set tallies $key [list $slack 0 0 [unit_of [get_property $path startpoint]]]
  }
  lassign [dict get $tallies $key] worst below failing start
  dict set tallies $key [list $worst [incr below] [expr {$failing + ($slack < 0)}] $start]
}
puts $report [format "%-40s %9s %8s %8s  %s" class worst failing "< $class_margin" "worst start"]
foreach {key pattern label} $path_classes {
  if {[dict exists $tallies $key]} {
    lassign [dict get $tallies $key] worst below failing start
    puts $report [format "%-40s %9s %8d %8d  %s" $label [ps $worst] $failing $below $start]
  } else {
    puts $report [format "%-40s %9s %8d %8d" $label "-" 0 0]
  }
}

# =============================================================================
# Worst paths
# =============================================================================

title "Setup at SS, func mode, 20 worst endpoints by group"
capture report_checks -scenes ss -path_delay max -group_path_count 20 -format end

title "Hold at FF, func mode, 20 worst endpoints by group"
capture report_checks -scenes ff -path_delay min -group_path_count 20 -format end

title "Hold at FF, shift mode, 20 worst endpoints by group"
capture report_checks -scenes shift_ff -path_delay min -group_path_count 20 -format end

title "scan_en, shift mode, worst setup at SS and hold at FF"
capture report_checks -scenes shift_ss -path_delay max -from [get_ports scan_en] \
  -fields {slew capacitance fanout} -digits 1
capture report_checks -scenes shift_ff -path_delay min -from [get_ports scan_en] \
  -fields {slew capacitance fanout} -digits 1

title "Setup at SS, func mode, worst path by group"
capture report_checks -scenes ss -path_delay max -group_path_count 1 \
  -fields {slew capacitance fanout} -digits 1

title "Hold at FF, func mode, worst path by group"
capture report_checks -scenes ff -path_delay min -group_path_count 1 \
  -fields {slew capacitance fanout} -digits 1

close $report
puts [exec sed -n {1,/Setup at SS by unit/p} $report_file]
puts "timing report: $report_file"
