# =============================================================================
# wrapper_timing.tcl : the block's port figures as its view gives them
# =============================================================================

source [file join [file dirname [info script]] wrapper_common.tcl]

set corner $::env(CORNER)
load_wrapper $corner $check_dir/$wrapper.odb
estimate_parasitics -placement
set_propagated_clock [all_clocks]

puts "wrapper at $corner, placement parasitics, clock tree propagated"
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# =============================================================================
# Figures
# =============================================================================

# One line a figure: kind, port, data edge, value and the conditions at the
# block's pin (data slew of the setup and the hold side, or the load). Setup
# and hold are the view's own constraints at the pin, clock to output the
# time from the clock's late or early arrival at the block's clock pin to the
# output pin.
set out [open $check_dir/views_$corner.tsv w]
puts $out [join {kind port edge value_ps slew_max_ps slew_min_ps load_ff} \t]

set clock_pin [get_pins u_block/core_clk]
foreach rf {rise fall} {
  puts $out [join [list clock core_clk $rf - \
    [format %.2f [get_property $clock_pin slew_max_$rf]] \
    [format %.2f [get_property $clock_pin slew_min_$rf]] -] \t]
}

set skipped {}
foreach pin [get_pins u_block/*] {
  set port [get_property [get_property $pin liberty_port] name]
  set direction [get_property $pin direction]
  if {$port in {core_clk scan_en}} {
    continue
  }
  foreach rf {rise fall} {
    if {$direction eq "input"} {
      foreach {kind check} {setup max hold min} {
        set ends [find_timing_paths -${rf}_to $pin -path_delay $check]
        if {![llength $ends]} {
          lappend skipped "$kind $port $rf"
          continue
        }
        set value [ps [[lindex $ends 0] margin]]
        puts $out [join [list $kind $port $rf $value \
          [format %.2f [get_property $pin slew_max_$rf]] \
          [format %.2f [get_property $pin slew_min_$rf]] -] \t]
      }
    } else {
      set net [get_nets -of_objects $pin]
      set load [expr {[get_property $net capacitance] - \
        [get_property [get_property $pin liberty_port] capacitance]}]
      foreach {kind check} {c2o_max max c2o_min min} {
        set data  [get_property $pin arrival_${check}_$rf]
        set clock [get_property $clock_pin arrival_${check}_rise]
        if {$data eq "" || $clock eq ""} {
          lappend skipped "$kind $port $rf"
          continue
        }
        puts $out [join [list $kind $port $rf [format %.2f [expr {$data - $clock}]] \
          - - [format %.3f $load]] \t]
      }
    }
  }
}
close $out

puts "figures: $check_dir/views_$corner.tsv"
if {[llength $skipped]} {
  puts "no path for [llength $skipped] figures, first [lindex $skipped 0]"
}
