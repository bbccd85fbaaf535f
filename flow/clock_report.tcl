# =============================================================================
# clock_report.tcl : insertion delay and skew of both clocks
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set stage 6_final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set corners {ss tt ff}
load_design $build_dir/$stage.odb $corners
set block [ord::get_db_block]

# =============================================================================
# Targets (ps)
# =============================================================================

set targets {
  core_clk {skew 80 insertion 350}
  cfg_clk  {skew 80 insertion 420}
}

# =============================================================================
# Parasitics
# =============================================================================

# A test may edit the loaded design first, to show that the check fails.
# Its report then goes aside.
set report_file $build_dir/reports/clocks_$stage.rpt
if {[info exists ::env(CLOCK_EDIT)]} {
  source $::env(CLOCK_EDIT)
  file mkdir $build_dir/bad
  set report_file $build_dir/bad/clocks_$stage.rpt
}

set spef_file $build_dir/$stage.spef
if {[file exists $spef_file]} {
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
  set parasitics "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
set_propagated_clock [all_clocks]

# =============================================================================
# Registers
# =============================================================================

set failures {}

# A built tree leaves no register on the port's own net.
set direct 0
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]]] {
  if {[get_property $pin is_register_clock]} {
    incr direct
  }
}
if {$direct} {
  lappend failures "core_clk reaches $direct register clock pins straight from the port: no tree"
}

# Registers of a clock's rising edge, as sign-off counts them: no macros, and
# no clock gate or divider.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend pins $pin
    }
  }
  return $pins
}

# Arrival of the rising edge, midway between its early and late timing, so
# that the 5% derates count in neither insertion nor skew. A register that
# only a clock generated below this one reaches belongs to that clock, and
# one that no clock reaches has no figure.
proc arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] \
      %f:%f early late] == 2} {
    return [expr {($early + $late) / 2.0}]
  }
  if {[regexp {\(\S+ \^\) r [-0-9.]+:} $text]} {
    return other
  }
  return ""
}

# =============================================================================
# Insertion and skew
# =============================================================================

set report [open $report_file w]
proc line {text} {
  puts $::report $text
  puts $text
}

line "clock tree of $stage, parasitics $parasitics"
line "arrivals from the core_clk port to register clock pins, midway between early and late (ps)\n"
line [format "%-9s %-6s %9s %9s %9s %9s %9s %8s %10s  %s" \
  clock corner registers "mean" max min skew "target" insertion verdict]

dict for {clock limit} $targets {
  set pins [register_clock_pins $clock]
  if {![llength $pins]} {
    lappend failures "$clock reaches no register"
    continue
  }
  foreach corner $corners {
    set values {}
    set unread 0
    foreach pin $pins {
      set value [arrival $pin $clock $corner]
      if {$value eq ""} {
        incr unread
      } elseif {$value ne "other"} {
        lappend values $value
      }
    }
    if {$unread || ![llength $values]} {
      lappend failures "$clock at $corner: no arrival at $unread of [llength $pins] registers"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set max  [tcl::mathfunc::max {*}$values]
    set min  [tcl::mathfunc::min {*}$values]
    set skew [expr {$max - $min}]
    set problems {}
    if {$skew > [dict get $limit skew]} {
      lappend problems "skew"
    }
    if {$max > [dict get $limit insertion]} {
      lappend problems "insertion"
    }
    if {$min <= 0.0} {
      lappend problems "ideal"
    }
    set verdict [expr {[llength $problems] ? "FAIL [join $problems ,]" : "pass"}]
    line [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %9.1f %8d %10d  %s" $clock $corner \
      [llength $values] $mean $max $min $skew [dict get $limit skew] [dict get $limit insertion] $verdict]
    foreach problem $problems {
      lappend failures "$clock at $corner: $problem"
    }
  }
}

line ""
foreach failure $failures {
  line "FAIL  $failure"
}
if {![llength $failures]} {
  line "PASS  both clocks within skew and insertion at every corner"
}
close $report
puts "clock report: $report_file"

if {[llength $failures]} {
  exit 1
}
