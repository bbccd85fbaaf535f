# =============================================================================
# band_report.tcl : cell utilization of the floorplan bands
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set def_file $build_dir/4_place.def
if {[info exists ::env(BAND_DEF)]} {
  set def_file $::env(BAND_DEF)
}

read_physical_views
read_def $def_file

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Bands of the specification, in die microns from the south edge
set bands {
  south  0.0  30.0
  lower  30.0 40.0
  centre 40.0 90.0
  upper  90.0 105.0
  north  105.0 143.1
}
foreach {name low high} $bands {
  set area($name) 0.0
}

# Standard cells by the band of their centre, and the tile flops
set transpose_area 0.0
set transpose_centre 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  foreach {name low high} $bands {
    if {$y >= $low && $y < $high} {
      set area($name) [expr {$area($name) + $cell_area}]
    }
  }
  # Only flops keep their instance names after synthesis.
  if {[string match {u_satd.g_slice*u_tile*} [$inst getName]] &&
      [string match {SDFH*} [$master getName]]} {
    set transpose_area [expr {$transpose_area + $cell_area}]
    if {$y >= 40.0 && $y < 90.0} {
      set transpose_centre [expr {$transpose_centre + $cell_area}]
    }
  }
}

# Flop area of each unit by band, and its span across the slices. Only
# flops keep their instance names after synthesis.
set units {
  "candidate input"      {u_blend.u_input.*}
  "neighbour buffer"     {u_blend.u_buffer.*}
  "blend lanes"          {u_blend.g_lane*}
  "row transforms"       {u_satd.g_slice*.u_row.*}
  "transpose tiles"      {u_satd.g_slice*.u_tile*}
  "column transforms"    {u_satd.g_slice*.u_col.*}
  "reduction"            {u_satd.u_reduce.*}
  "cost and compare"     {u_cost.*}
  "result queue"         {u_result.*}
  "register file"        {u_regs.*}
}
foreach {unit pattern} $units {
  set unit_total($unit) 0.0
  set unit_x($unit) {}
  foreach {name low high} $bands {
    set unit_area($unit,$name) 0.0
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match {SDFH*} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  foreach {unit pattern} $units {
    if {[string match $pattern [$inst getName]]} {
      set unit_total($unit) [expr {$unit_total($unit) + $cell_area}]
      lappend unit_x($unit) $x
      foreach {name low high} $bands {
        if {$y >= $low && $y < $high} {
          set unit_area($unit,$name) [expr {$unit_area($unit,$name) + $cell_area}]
        }
      }
      break
    }
  }
}

# Band area is the core width times the band height, macros included
set width [expr {[[$block getCoreArea] dx] / $dbu}]
set report [open $build_dir/reports/bands.rpt w]
foreach {name low high} $bands {
  set band_area [expr {$width * ($high - $low)}]
  puts $report [format "%-7s %6.1f to %6.1f um  cells %8.1f um2  band %8.1f um2  %5.1f %%" \
    $name $low $high $area($name) $band_area [expr {100.0 * $area($name) / $band_area}]]
}
puts $report [format "transpose tile flops %8.1f um2, %5.1f %% in the centre band" \
  $transpose_area [expr {100.0 * $transpose_centre / $transpose_area}]]
puts $report ""
puts $report [format "%-18s %9s %7s %7s %7s %7s %7s %13s" unit "flops um2" \
  {*}[lmap {name low high} $bands {set name}] "x 10-90% um"]
foreach {unit pattern} $units {
  set shares {}
  foreach {name low high} $bands {
    lappend shares [format "%.0f%%" [expr {100.0 * $unit_area($unit,$name) / max(1e-9, $unit_total($unit))}]]
  }
  set sorted [lsort -real $unit_x($unit)]
  set count [llength $sorted]
  set span [expr {$count ? [format "%.0f-%.0f" [lindex $sorted [expr {$count / 10}]] \
    [lindex $sorted [expr {$count * 9 / 10}]]] : "-"}]
  puts $report [format "%-18s %9.1f %7s %7s %7s %7s %7s %13s" $unit $unit_total($unit) {*}$shares $span]
}
close $report
set report [open $build_dir/reports/bands.rpt]
puts -nonewline [read $report]
close $report
