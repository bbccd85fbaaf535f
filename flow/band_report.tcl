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
close $report
set report [open $build_dir/reports/bands.rpt]
puts -nonewline [read $report]
close $report
