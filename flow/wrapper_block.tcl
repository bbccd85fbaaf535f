# =============================================================================
# wrapper_block.tcl : the routed block's port figures under the wrapper's pins
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set corner    $::env(CORNER)
set check_dir $::env(VIEWS_CHECK_DIR)

# =============================================================================
# Design
# =============================================================================

# The routed block at one corner, from the constraints that its views were
# written from, on its extracted parasitics with the tree propagated.
set ::env(SDC_FUNC) $::env(VIEWS_BLOCK_SDC)
load_design $build_dir/6_final.odb $corner
read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]

# The view leaves clock uncertainty to the top, and counts every port from a
# core_clk edge at the clock pin.
set_clock_uncertainty 0 [all_clocks]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk scan_en}} {
    lappend inputs $port
  }
}
set_input_delay  0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk [all_outputs]

# Each port takes the slew or load that the wrapper gave the block's pin.
set in [open $check_dir/views_$corner.tsv]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] kind port edge value slew_max slew_min load
  if {$kind in {clock setup}} {
    set_input_transition -$edge -max $slew_max [get_ports $port]
    set_input_transition -$edge -min $slew_min [get_ports $port]
  } elseif {$kind eq "c2o_max" && $edge eq "rise"} {
    set_load -pin_load $load [get_ports $port]
  }
}
close $in

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# Every path here starts on a core_clk edge and ends a core period later
# (setup) or on the same edge (hold), cfg_clk's too, which rises with
# core_clk.
set period [sta::time_ui_sta [get_property [get_clocks core_clk] period]]
proc launch_edge {end check} {
  set edge [$end target_clk_time]
  return [expr {$check eq "max" ? $edge - $::period : $edge}]
}

# =============================================================================
# Figures
# =============================================================================

# The same figures as the view's, from the block's own paths: setup and hold
# at an input as the time before and after a clock edge at core_clk within
# which the input must hold still, clock to output as the time from that
# edge to the output.
set out [open $check_dir/block_$corner.tsv w]
puts $out [join {kind port edge value_ps} \t]

set skipped {}
foreach port [concat $inputs [all_outputs]] {
  set name [get_name $port]
  set direction [get_property $port direction]
  foreach rf {rise fall} {
    if {$direction eq "input"} {
      foreach {kind check} {setup max hold min} {
        set ends [find_timing_paths -${rf}_from $port -path_delay $check -sort_by_slack]
        set end [lindex $ends 0]
        if {![llength $ends] || [$end is_path_delay]} {
          lappend skipped "$kind $name $rf"
          continue
        }
        set edge   [launch_edge $end $check]
        set data   [expr {[$end data_arrival_time] - $edge}]
        set clock  [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
        set margin [$end margin]
        set value  [expr {$kind eq "setup" ? $data + $margin - $clock : $clock + $margin - $data}]
        puts $out [join [list $kind $name $rf [ps $value]] \t]
      }
    } else {
      foreach {kind check} {c2o_max max c2o_min min} {
        set ends [find_timing_paths -${rf}_to $port -path_delay $check -sort_by_slack]
        if {![llength $ends]} {
          lappend skipped "$kind $name $rf"
          continue
        }
        set end [lindex $ends 0]
        set edge [launch_edge $end $check]
        puts $out [join [list $kind $name $rf [ps [expr {[$end data_arrival_time] - $edge}]]] \t]
      }
    }
  }
}

# Insertion delay: the earliest early and the latest late arrival of the
# clock at a register, as the view's clock tree paths give it.
set early {}
set late  {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set min [get_property $pin arrival_min_rise]
  set max [get_property $pin arrival_max_rise]
  if {$min ne "" && $max ne ""} {
    lappend early $min
    lappend late $max
  }
}
puts $out [join [list insertion_min core_clk rise [format %.2f [tcl::mathfunc::min {*}$early]]] \t]
puts $out [join [list insertion_max core_clk rise [format %.2f [tcl::mathfunc::max {*}$late]]] \t]
close $out

puts "figures: $check_dir/block_$corner.tsv"
if {[llength $skipped]} {
  puts "no plain path for [llength $skipped] figures, first [lindex $skipped 0]"
}
