# =============================================================================
# spares.tcl : spare cell groups on a grid over the rows
# =============================================================================

# Sourced by place.tcl after global placement, with the design loaded.

set spare_db    [ord::get_db]
set spare_block [ord::get_db_block]
set spare_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_vt    [lindex $vt_tags 0]

# Group contents, each row west to east: kind, cell, count
set spare_gate_row {
  inv    INVx1      2
  buf    BUFx2      2
  nand2  NAND2xp33  2
  nor2   NOR2xp33   2
  aoi22  AOI22xp33  1
  oai22  OAI22xp33  1
  xor2   XOR2xp5    1
  ao22   AO22x1     1
  tielo  TIELOx1    1
  tiehi  TIEHIx1    1
}
set spare_flop_row {
  flop   SDFHx1     2
  tielo  TIELOx1    1
}

proc spare_master {cell} {
  set master [$::spare_db findMaster ${cell}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    error "spares: no cell ${cell}_ASAP7_75t_$::spare_vt"
  }
  return $master
}

proc spare_row_width {contents} {
  set width 0
  foreach {kind cell count} $contents {
    incr width [expr {$count * [[spare_master $cell] getWidth]}]
  }
  return $width
}

# =============================================================================
# Obstacles
# =============================================================================

# Macros with their halos, and the tap and end cells that the floorplan
# placed, by row
set spare_rows [lsort -integer -index 1 [lmap row [$spare_block getRows] {
  list $row [[$row getBBox] yMin]
}]]
set spare_row_height [[lindex $spare_rows 0 0] getBBox]
set spare_row_height [expr {[$spare_row_height yMax] - [$spare_row_height yMin]}]
set spare_site [[[lindex $spare_rows 0 0] getSite] getWidth]

set spare_blocked {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo [expr {round($macro_halo * $spare_dbu)}]
    lappend spare_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_free {x0 y0 x1 y1} {
  foreach box $::spare_blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# =============================================================================
# Grid
# =============================================================================

# A group takes two neighbouring rows: the gates and their tie cells on the
# lower row, the flops and theirs on the upper. The grid point is the centre
# of the pair. A point over a macro or a tap moves along its rows to the
# nearest place that is free, on the site grid.
set spare_gate_width [spare_row_width $spare_gate_row]
set spare_flop_width [spare_row_width $spare_flop_row]
set spare_width [expr {max($spare_gate_width, $spare_flop_width)}]

set core [$spare_block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set pitch_x [expr {($core_x1 - $core_x0) / double($spare_columns)}]
set pitch_y [expr {($core_y1 - $core_y0) / double($spare_grid_rows)}]

# Rows are cut into pieces beside the macros, so a place needs a piece on
# each of the two rows that holds it whole.
proc spare_row_at {y left right} {
  foreach entry $::spare_rows {
    lassign $entry row row_y
    set box [$row getBBox]
    if {$row_y == $y && [$box xMin] <= $left && $right <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

proc spare_place_point {x y} {
  set levels [lsort -integer -unique [lmap entry $::spare_rows {lindex $entry 1}]]
  set best_level 0
  set best_distance 1e18
  for {set index 0} {$index < [llength $levels] - 1} {incr index} {
    set middle [expr {[lindex $levels $index] + $::spare_row_height}]
    if {abs($middle - $y) < $best_distance} {
      set best_distance [expr {abs($middle - $y)}]
      set best_level $index
    }
  }
  set y0 [lindex $levels $best_level]
  set y1 [lindex $levels [expr {$best_level + 1}]]
  set site $::spare_site
  set origin [[$::spare_block getCoreArea] xMin]
  set target [expr {$origin + round(($x - $::spare_width / 2.0 - $origin) / $site) * $site}]
  for {set step 0} {$step < 4000} {incr step} {
    foreach left [list [expr {$target + $step * $site}] [expr {$target - $step * $site}]] {
      set right [expr {$left + $::spare_width}]
      set lower [spare_row_at $y0 $left $right]
      set upper [spare_row_at $y1 $left $right]
      if {$lower ne "NULL" && $upper ne "NULL" && \
          [spare_free $left $y0 $right [expr {$y1 + $::spare_row_height}]]} {
        return [list $left $lower $upper]
      }
    }
  }
  error "spares: no room near ([expr {$x / $::spare_dbu}], [expr {$y / $::spare_dbu}])"
}

# =============================================================================
# Groups
# =============================================================================

proc spare_net {name} {
  set net [odb::dbNet_create $::spare_block $name]
  return $net
}

# Cells of one row, west to east from x, with every input but the clock on
# the row's low tie. The clock pins of the flops join the core clock, so
# that the tree builder hangs them on a leaf.
proc spare_row {group contents row x clock_net} {
  set orient [$row getOrient]
  set y [[$row getBBox] yMin]
  set tie_net [spare_net [format "spare_g%02d_%s" $group [expr {$clock_net eq "NULL" ? "tie_gates" : "tie_flops"}]]]
  set made {}
  set tie ""
  foreach {kind cell count} $contents {
    for {set copy 0} {$copy < $count} {incr copy} {
      set name [format "spare_g%02d_%s_%d" $group $kind $copy]
      if {$kind eq "tielo" || $kind eq "tiehi"} {
        set name [format "spare_g%02d_%s" $group $kind]
        if {$kind eq "tielo"} {
          set name [format "spare_g%02d_tielo_%s" $group [expr {$clock_net eq "NULL" ? "gates" : "flops"}]]
        }
      }
      set inst [odb::dbInst_create $::spare_block [spare_master $cell] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      if {$kind eq "tielo"} {
        [$inst findITerm L] connect $tie_net
        set tie $inst
      }
      lappend made [list $kind $inst]
    }
  }
  foreach entry $made {
    lassign $entry kind inst
    if {$kind in {tielo tiehi}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
  }
  return [list $tie_net $made]
}

# Pieces of the two rows nearest a height, where both rows run
proc spare_pieces {y} {
  set levels [lsort -integer -unique [lmap entry $::spare_rows {lindex $entry 1}]]
  set best 0
  for {set index 0} {$index < [llength $levels] - 1} {incr index} {
    if {abs([lindex $levels $index] + $::spare_row_height - $y) < \
        abs([lindex $levels $best] + $::spare_row_height - $y)} {
      set best $index
    }
  }
  set pieces {}
  foreach lower $::spare_rows {
    if {[lindex $lower 1] != [lindex $levels $best]} {
      continue
    }
    set lower_box [[lindex $lower 0] getBBox]
    foreach upper $::spare_rows {
      if {[lindex $upper 1] != [lindex $levels [expr {$best + 1}]]} {
        continue
      }
      set upper_box [[lindex $upper 0] getBBox]
      set left [expr {max([$lower_box xMin], [$upper_box xMin])}]
      set right [expr {min([$lower_box xMax], [$upper_box xMax])}]
      if {$right - $left >= $::spare_width} {
        lappend pieces [list $left $right]
      }
    }
  }
  return [lsort -integer -index 0 $pieces]
}

# A grid row whose rows the macros cut into channels takes one group at the
# middle of each channel in place of its columns. Where the band of register
# files is tall enough to hold two grid rows, as in the deep configuration,
# the cells just above it would lie more than a pitch from a full row of
# groups, so a row of columns is added on the first pair of rows above the
# band.
set band_top $core_y0
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getName] eq $pred_macro} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax] + round($macro_halo * $spare_dbu))}]
  }
}

proc spare_columns_at {y} {
  set points {}
  for {set column 0} {$column < $::spare_columns} {incr column} {
    lappend points [list [expr {$::core_x0 + ($column + 0.5) * $::pitch_x}] $y]
  }
  return $points
}

set spare_points {}
set band_rows 0
for {set row 0} {$row < $spare_grid_rows} {incr row} {
  set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
  set pieces [spare_pieces $y]
  if {[llength $pieces] > 1} {
    incr band_rows
    foreach piece $pieces {
      lappend spare_points [list [expr {([lindex $piece 0] + [lindex $piece 1]) / 2.0}] $y]
    }
    continue
  }
  if {$band_rows > 1} {
    lappend spare_points {*}[spare_columns_at [expr {$band_top + 2 * $spare_row_height}]]
    set band_rows 0
  }
  lappend spare_points {*}[spare_columns_at $y]
}

set spare_clock [[$spare_block findBTerm core_clk] getNet]
set spare_groups 0
set spare_cells {}
set spare_tie_nets {}
foreach point $spare_points {
  lassign $point x y
  lassign [spare_place_point $x $y] left lower upper
  set gate_left [expr {$left + ($spare_width - $spare_gate_width) / 2 / $spare_site * $spare_site}]
  set flop_left [expr {$left + ($spare_width - $spare_flop_width) / 2 / $spare_site * $spare_site}]
  foreach {contents placed_row origin clock} [list $spare_gate_row $lower $gate_left NULL \
                                                   $spare_flop_row $upper $flop_left $spare_clock] {
    lassign [spare_row $spare_groups $contents $placed_row $origin $clock] tie_net made
    lappend spare_tie_nets [$tie_net getName]
    foreach entry $made {
      lappend spare_cells [lindex $entry 1]
    }
  }
  puts [format "spares: group %02d at (%.2f, %.2f), grid point (%.2f, %.2f)" $spare_groups \
    [expr {($left + $spare_width / 2.0) / $spare_dbu}] [expr {[[$upper getBBox] yMin] / double($spare_dbu)}] \
    [expr {$x / $spare_dbu}] [expr {$y / $spare_dbu}]]
  incr spare_groups
}

# Gates, ties and tie nets are kept as they are by every later repair. The
# flops are left free for the tree builder, which connects their clock pins
# to a leaf, and only their place is fixed.
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
  if {![string match SDF* [$master getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach name $spare_tie_nets {
  set_dont_touch [get_nets $name]
}
puts [format "spares: %d groups, %d cells, %.2f um2" $spare_groups [llength $spare_cells] $spare_area]
