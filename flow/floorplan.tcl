# =============================================================================
# floorplan.tcl : outline, macros, keep-outs, pins and taps
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
load_design $::env(NETLIST)
suppress_message PPL 70

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid {mode round}} {
  set steps [expr {double($value) / $grid}]
  switch $mode {
    floor   {set steps [expr {floor($steps + 1e-6)}]}
    ceil    {set steps [expr {ceil($steps - 1e-6)}]}
    default {set steps [expr {round($steps)}]}
  }
  return [expr {$steps * $grid}]
}

# =============================================================================
# Outline
# =============================================================================

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set m $core_margin

# The outline was fixed at RTL freeze. Without a frozen outline the die is
# solved for the target utilization: width 1.25 h and height h, with the core
# inset by the margin on every side.
if {[info exists die_outline]} {
  lassign $die_outline die_width die_height
  set core_width  [expr {$die_width - 2.0 * $m}]
  set core_height [expr {$die_height - 2.0 * $m}]
} else {
  set core_target [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]
  set a $die_aspect
  set b [expr {-2.0 * $m * ($a + 1.0)}]
  set c [expr {4.0 * $m * $m - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

  set core_height [snap [expr {$die_height - 2.0 * $m}] $row_height]
  set die_height  [expr {$core_height + 2.0 * $m}]
  set core_width  [snap [expr {$a * $die_height - 2.0 * $m}] $site_width]
  set die_width   [expr {$core_width + 2.0 * $m}]
}

set core_x0 $m
set core_y0 $m
set core_x1 [expr {$m + $core_width}]
set core_y1 [expr {$m + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# =============================================================================
# Macros
# =============================================================================

proc find_macros {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# The generate index is the one number in the names that differs between the
# copies, wherever the hierarchy puts it.
proc order_by_index {insts} {
  set numbers {}
  foreach inst $insts {
    lappend numbers [regexp -all -inline {\d+} [$inst getName]]
  }
  set width [llength [lindex $numbers 0]]
  for {set position 0} {$position < $width} {incr position} {
    set values {}
    foreach list $numbers {
      lappend values [lindex $list $position]
    }
    if {[llength [lsort -unique -integer $values]] == [llength $insts]} {
      set pairs {}
      foreach inst $insts value $values {
        lappend pairs [list $value $inst]
      }
      set ordered {}
      foreach pair [lsort -integer -index 0 $pairs] {
        lappend ordered [lindex $pair 1]
      }
      return $ordered
    }
  }
  error "no index tells the macros [lmap inst $insts {$inst getName}] apart"
}

set pred_rams   [order_by_index [find_macros $pred_macro]]
set motion_rams [find_macros fakeram7_256x34]
if {[llength $pred_rams] != 8 || [llength $motion_rams] != 1} {
  error "expected 8 $pred_macro and 1 fakeram7_256x34"
}
set motion_ram [lindex $motion_rams 0]

set pred_width   [microns [[[lindex $pred_rams 0] getMaster] getWidth]]
set pred_height  [microns [[[lindex $pred_rams 0] getMaster] getHeight]]
set motion_width [microns [[$motion_ram getMaster] getWidth]]

# South band, west to east: motion macro (pins east), its channel, then one
# pair per slice facing a shared channel. Pairs of neighbouring slices stand
# back to back and the last one is flush with the east edge, so every row
# piece beside a macro is a full channel wide.
set channel [snap [expr {($core_width - $motion_width - 8 * $pred_width) / 5.0}] \
  $site_width floor]
if {$channel - 2 * $macro_halo < 14.0} {
  error "macro channels of $channel um leave rows under 14 um"
}

proc put_macro {inst x orientation {mode ceil}} {
  set x [snap [expr {$x - $::core_x0}] $::site_width $mode]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$::core_x0 + $x}] $::core_y0] -orientation $orientation
  $inst setPlacementStatus FIRM
  return [microns [[$inst getBBox] xMax]]
}

# The register files' obstructions cover M1 to M3 up to their edges. Macros
# back to back are kept that metal's spacing apart, a site more than the 10 nm
# that snapping alone leaves.
set obstruction_spacing 0.018

set x [expr {[put_macro $motion_ram $core_x0 MY] + $channel}]
set channels {}
for {set slice 0} {$slice < 4} {incr slice} {
  set x [put_macro [lindex $pred_rams [expr {2 * $slice}]] $x MY]
  set mode ceil
  set east [expr {$x + $channel}]
  if {$slice == 3} {
    set east [expr {$core_x1 - $pred_width}]
    set mode floor
  }
  set inst [lindex $pred_rams [expr {2 * $slice + 1}]]
  set right [put_macro $inst $east R0 $mode]
  lappend channels [list $x [microns [[$inst getBBox] xMin]]]
  set x [expr {$right + $obstruction_spacing}]
}
set motion_edge [microns [[$motion_ram getBBox] xMax]]
set channels [linsert $channels 0 [list $motion_edge \
  [microns [[[lindex $pred_rams 0] getBBox] xMin]]]]

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $motion_ram $pred_rams] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# A register file whose M4 supply straps start close to its pin edge leaves
# no room for a via on a pin: the via's M4 pad comes within the end-of-line
# space of the strap (fakeregfile_128x64: straps 0.024 um beyond the pins,
# against 0.072 um for fakeregfile_64x64). There, an M5 blockage over the pin
# edge makes the router enter each pin on M4 from the channel.
set pred_master [[lindex $pred_rams 0] getMaster]
set pin_reach   0.0
set strap_start $pred_width
foreach mterm [$pred_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $pin_layer_horizontal} {
        continue
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        set strap_start [expr {min($strap_start, [microns [$shape xMin]])}]
      } else {
        set pin_reach [expr {max($pin_reach, [microns [$shape xMax]])}]
      }
    }
  }
}

# Half the M4 pad of a VIA45 and the end-of-line space of M4
set via_clearance [expr {0.023 + 0.040}]
set pin_blockages 0
if {$strap_start - $pin_reach < $via_clearance} {
  set tech_m5 [[ord::get_db_tech] findLayer M5]
  # from a track outside the pins to where the macro's own M4 obstruction
  # begins
  set outside [expr {round(0.024 * $dbu)}]
  set inside  [expr {round(0.100 * $dbu)}]
  foreach inst $pred_rams {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x0 [expr {[$box xMax] - $inside}]
      set x1 [expr {[$box xMax] + $outside}]
    } else {
      set x0 [expr {[$box xMin] - $outside}]
      set x1 [expr {[$box xMin] + $inside}]
    }
    odb::dbObstruction_create $block $tech_m5 $x0 [$box yMin] $x1 [$box yMax]
    incr pin_blockages
  }
}

# =============================================================================
# Taps
# =============================================================================

set tap_cell TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# =============================================================================
# Pins
# =============================================================================

# Pins are spread at a given pitch about a centre, each on a track of its
# layer.
proc put_pins {names edge centre pitch} {
  set layer [expr {$edge in {top bottom} ? $::pin_layer_vertical : $::pin_layer_horizontal}]
  set tracks [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set positions [expr {$edge in {top bottom} ? [$tracks getGridX] : [$tracks getGridY]}]
  set offset [microns [lindex $positions 0]]
  set grid [microns [expr {[lindex $positions 1] - [lindex $positions 0]}]]
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    set position [expr {[snap [expr {$start - $offset}] $grid] + $offset}]
    switch $edge {
      top    {set location [list $position $::die_height]}
      bottom {set location [list $position 0]}
      left   {set location [list 0 $position]}
      right  {set location [list $::die_width $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set pin_pitch 0.096

# north: candidate lanes above their slices, handshake in the middle
set lane_pitch [expr {$core_width / 32.0}]
for {set lane 0} {$lane < 32} {incr lane} {
  set first [expr {10 * $lane}]
  set last  [expr {$first + 9}]
  put_pins [concat [bus cand_pred $first $last] [bus cand_src $first $last]] top \
    [expr {$core_x0 + ($lane + 0.5) * $lane_pitch}] $pin_pitch
}
put_pins [concat cand_valid cand_ready [bus cand_index 0 6] [bus cand_rate 0 15] \
  cand_block_end] top [expr {$core_x0 + $core_width / 2.0}] $pin_pitch

# south: each 64-bit group beside its macro's pin edge
for {set group 0} {$group < 8} {incr group} {
  lassign [lindex $channels [expr {$group / 2 + 1}]] left right
  set share [expr {$group % 2 ? 0.75 : 0.25}]
  put_pins [bus nbr_data [expr {64 * $group}] [expr {64 * $group + 63}]] bottom \
    [expr {$left + $share * ($right - $left)}] $pin_pitch
}
set middle [expr {$core_x0 + $core_width / 2.0}]
set nearest [lindex $channels 1]
foreach span [lrange $channels 1 end] {
  if {abs([tcl::mathop::+ {*}$span] / 2.0 - $middle) < abs([tcl::mathop::+ {*}$nearest] / 2.0 - $middle)} {
    set nearest $span
  }
}
put_pins {nbr_valid nbr_ready nbr_motion} bottom [expr {[tcl::mathop::+ {*}$nearest] / 2.0}] \
  $pin_pitch

# east: results above the last macro, register port above them
set axi_ports {}
foreach port [$block getBTerms] {
  if {[string match s_axi_* [$port getName]]} {
    lappend axi_ports [$port getName]
  }
}
set axi_ports [lsort -dictionary $axi_ports]
set result_ports [concat res_valid res_ready [bus res_data 0 63]]
set wide_pitch [expr {2 * $pin_pitch}]
# The pins keep release 1.0's places in every configuration, whatever the
# height of the macro band.
set result_start [expr {$core_y0 + 32.0}]
put_pins $result_ports right \
  [expr {$result_start + [llength $result_ports] * $wide_pitch / 2.0}] $wide_pitch
set axi_start [expr {$result_start + [llength $result_ports] * $wide_pitch + 4.0}]
put_pins $axi_ports right \
  [expr {$axi_start + [llength $axi_ports] * $wide_pitch / 2.0}] $wide_pitch

# west: clock at the lowest track, then control and one pair per chain
put_pins core_clk left [expr {$core_y0 / 2.0}] $pin_pitch
set west_start [expr {$core_y0 + $motion_region_height}]
put_pins {cfg_clk_en core_rst_n cfg_rst_n scan_en} left [expr {$west_start + 1.0}] \
  $wide_pitch
set chain_pitch [expr {($core_y1 - $west_start - 6.0) / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  put_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] left \
    [expr {$west_start + 4.0 + ($chain + 0.5) * $chain_pitch}] $wide_pitch
}

set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

# =============================================================================
# Results
# =============================================================================

set core_area [expr {$core_width * $core_height}]
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "%-22s %10.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-22s %10.3f x %.3f um" core $core_width $core_height]
puts $report [format "%-22s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-22s %10.1f um2" macros $macro_area]
puts $report [format "%-22s %10.2f %%" utilization \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-22s %10.3f um" "macro channel" $channel]
puts $report [format "%-22s %10d" "pin edge blockages" $pin_blockages]
close $report
puts [read [open $build_dir/reports/floorplan.rpt]]

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
