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

# Bands of the specification, in die microns from the south edge; the north
# band ends at the die's north edge.
set die_top [expr {[[$block getDieArea] yMax] / $dbu}]
set bands [list \
  south  0.0  30.0 \
  lower  30.0 40.0 \
  centre 40.0 90.0 \
  upper  90.0 105.0 \
  north  105.0 $die_top]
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

# Channels of the south band between the keep-outs of facing macros, from
# the core's lower edge to the keep-out above the lower macro
set halo [expr {$macro_halo * $dbu}]
set core_y0 [[$block getCoreArea] yMin]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap pair [lsort -integer -index 0 $macros] {lindex $pair 1}]
set channels {}
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  set x0 [expr {[[$west getBBox] xMax] + $halo}]
  set x1 [expr {[[$east getBBox] xMin] - $halo}]
  if {$x1 > $x0} {
    set y1 [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax]) + $halo}]
    lappend channels [list $x0 $core_y0 $x1 $y1]
  }
}
foreach channel $channels {
  set channel_area([lindex $channel 0]) 0.0
  set channel_cells([lindex $channel 0]) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set channel_area($x0) [expr {$channel_area($x0) + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
      incr channel_cells($x0)
      break
    }
  }
}
puts $report ""
puts $report [format "%-8s %17s %12s %12s %7s %7s" channel "x (um)" "rows (um2)" "cells (um2)" cells util.]
set index 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set rows_area [expr {($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
  puts $report [format "%-8d %8.2f-%8.2f %12.1f %12.1f %7d %6.1f%%" $index [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] \
    $rows_area $channel_area($x0) $channel_cells($x0) [expr {100.0 * $channel_area($x0) / $rows_area}]]
  incr index
}
close $report
set report [open $build_dir/reports/bands.rpt]
puts -nonewline [read $report]
close $report
