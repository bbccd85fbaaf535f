# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

# targets, the routing layers coming from the sign-off limits
set target_utilization 46.0
set utilization_margin 1.0
set target_aspect      1.25
set aspect_margin      0.005
set target_chains      25
set target_chain_flops 650
set band_height        $::env(PRED_BAND)
set motion_region      45.0
set min_row_length     14.0
set tap_reach          30.0

source [file join [file dirname [info script]] common.tcl]

set placed_def    $build_dir/4_place.def
set floorplan_def $build_dir/1_floorplan.def
set chain_file    $build_dir/scan_chains.txt
set limits_file   signoff/kingcup_obmc.limits.toml

# The clock tree stage stitches the chains again, so once it has run, its
# design is checked with its own list. Placement stays as it was.
if {[file exists $build_dir/scan_chains_cts.txt] && [file exists $build_dir/5_cts.def]} {
  set placed_def $build_dir/5_cts.def
  set chain_file $build_dir/scan_chains_cts.txt
}

foreach {variable name} {
  placed_def    PLACED_DEF
  floorplan_def FLOORPLAN_DEF
  chain_file    SCAN_CHAINS
  limits_file   LIMITS_FILE
} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# =============================================================================
# Results
# =============================================================================

set passed 0
set failed 0

proc result {ok item detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-28s %s" $item $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-28s %s" $item $detail]
  }
}

proc finish {} {
  puts "check_floorplan: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# A check that stops with an error counts as failed.
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $item "could not run: $message"
  }
}

foreach path [list $placed_def $floorplan_def $chain_file $limits_file] {
  if {![file readable $path]} {
    result 0 input "missing $path"
  }
}
if {$failed} {
  finish
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc near {value target margin} {
  return [expr {abs($value - $target) <= $margin + 1e-9}]
}

# =============================================================================
# Settings
# =============================================================================

set limits [read [open $limits_file]]
foreach key {top_layer top_supply_layer} {
  if {![regexp -line "^\\s*$key\\s*=\\s*\"(\\w+)\"" $limits -> limit($key)]} {
    result 0 "limit $key" "not found in $limits_file"
    finish
  }
}

result [near $core_utilization $target_utilization 0] "setting utilization" \
  "$core_utilization %, target $target_utilization %"
result [near $die_aspect $target_aspect 0] "setting outline ratio" \
  "$die_aspect, target $target_aspect"
result [expr {$max_signal_layer eq $limit(top_layer)}] "setting signal layers" \
  "$min_signal_layer to $max_signal_layer, limit $limit(top_layer)"
result [expr {$top_supply_layer eq $limit(top_supply_layer)}] "setting supply layer" \
  "$top_supply_layer, limit $limit(top_supply_layer)"
result [expr {$scan_chain_count == $target_chains}] "setting chains" \
  "$scan_chain_count, target $target_chains"
result [expr {$scan_chain_length <= $target_chain_flops}] "setting chain length" \
  "$scan_chain_length, target at most $target_chain_flops"
result [expr {$macro_halo > 0}] "setting keep-out" "$macro_halo um around each macro"

# =============================================================================
# Design
# =============================================================================

read_timing_views ss
# Both configurations' prediction macros are known, so that a macro of the
# other one reads in and fails the macro count.
read_physical_views
foreach name {fakeregfile_64x64 fakeregfile_128x64} {
  if {$name ni $macro_masters} {
    read_lef [macro_view $name lef]
  }
}
read_def $placed_def
read_sdc -mode func $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

set row_boxes {}
foreach row [$block getRows] {
  lappend row_boxes [$row getBBox]
}
set core_x0 [tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]]
set core_y0 [tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]]
set core_x1 [tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]]
set core_y1 [tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]]
set core_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
set site [[lindex [$block getRows] 0] getSite]

# =============================================================================
# Outline and utilization
# =============================================================================

check "outline ratio" {
  set width  [microns [$die dx]]
  set height [microns [$die dy]]
  set ratio  [expr {$width / $height}]
  result [near $ratio $target_aspect $aspect_margin] "outline ratio" \
    [format "%.3f x %.3f um, %.4f" $width $height $ratio]
}

# The floorplan holds the synthesized netlist, before scan and repair.
check "utilization" {
  set cell_area 0.0
  set counted 0
  set floorplan [open $floorplan_def]
  set in_components 0
  while {[gets $floorplan line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "unknown master $master_name"
      }
      if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        continue
      }
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr counted
    }
  }
  close $floorplan
  if {!$counted} {
    error "no components in $floorplan_def"
  }
  # The outline was sized for the target with release 1.0's netlist and is
  # frozen since, so a smaller netlist starts below it. The configuration's
  # settings give its own target, which for the deep configuration adds the
  # area of its taller macros.
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set utilization_limit $::env(UTILIZATION_TARGET)
  result [expr {$utilization <= $utilization_limit + $utilization_margin}] "utilization" \
    [format "%.2f %% of %.1f um2 at the floorplan, %d cells and macros, target at most %.1f %%" \
      $utilization $core_area $counted $utilization_limit]
}

# =============================================================================
# Macros
# =============================================================================

proc order_by_index {insts} {
  set numbers [lmap inst $insts {regexp -all -inline {\d+} [$inst getName]}]
  for {set position 0} {$position < [llength [lindex $numbers 0]]} {incr position} {
    set values [lmap list $numbers {lindex $list $position}]
    if {[llength [lsort -unique -integer $values]] == [llength $insts]} {
      set pairs {}
      foreach inst $insts value $values {
        lappend pairs [list $value $inst]
      }
      return [lmap pair [lsort -integer -index 0 $pairs] {lindex $pair 1}]
    }
  }
  error "no index tells the macros apart"
}

set pred_rams {}
set motion_rams {}
set other_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $pred_macro} {
    lappend pred_rams $inst
  } elseif {$master_name eq "fakeram7_256x34"} {
    lappend motion_rams $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend other_macros "[$inst getName] ($master_name)"
  }
}

check "macro count" {
  set counts "[llength $pred_rams] $pred_macro, [llength $motion_rams] fakeram7_256x34"
  if {[llength $other_macros]} {
    append counts ", and macros of no place in this configuration: [join $other_macros {, }]"
  }
  result [expr {[llength $pred_rams] == 8 && [llength $motion_rams] == 1 && ![llength $other_macros]}] \
    "macro count" $counts
}

proc macro_place {inst expected_orient band} {
  set box [$inst getBBox]
  set problems {}
  if {[$inst getOrient] ne $expected_orient} {
    lappend problems "orientation [$inst getOrient], not $expected_orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box yMin] != $::core_y0} {
    lappend problems "bottom at [microns [$box yMin]], core edge at [microns $::core_y0]"
  }
  if {[microns [expr {[$box yMax] - $::core_y0}]] > $band + 1e-6} {
    lappend problems "top [microns [expr {[$box yMax] - $::core_y0}]] um into the core"
  }
  if {([$box xMin] - $::core_x0) % [$::site getWidth] || ([$box yMin] - $::core_y0) % [$::site getHeight]} {
    lappend problems "off the placement grid"
  }
  if {[$box xMin] < $::core_x0 || [$box xMax] > $::core_x1} {
    lappend problems "outside the core"
  }
  return $problems
}

check "motion macro" {
  set inst [lindex $motion_rams 0]
  set problems [macro_place $inst MY $motion_region]
  if {[[$inst getBBox] xMin] != $core_x0} {
    lappend problems "not at the west edge of the core"
  }
  result [expr {![llength $problems]}] "motion macro" \
    [expr {[llength $problems] ? [join $problems "; "] : "MY at the south-west corner"}]
}

check "prediction macros" {
  set ordered [order_by_index $pred_rams]
  set problems {}
  set previous 0
  foreach inst $ordered index {0 1 2 3 4 5 6 7} {
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    foreach problem [macro_place $inst $orient $band_height] {
      lappend problems "macro $index: $problem"
    }
    set left [[$inst getBBox] xMin]
    if {$left <= $previous} {
      lappend problems "macro $index is not east of macro [expr {$index - 1}]"
    }
    set previous $left
  }
  result [expr {![llength $problems]}] "prediction macros" \
    [expr {[llength $problems] ? [join $problems "; "] : "8 in index order, MY and R0 pairs in the south band"}]
}

# Pins face each other across the channel of a slice, and the pairs of
# neighbouring slices stand back to back with no rows between them.
check "macro channels" {
  set ordered [order_by_index $pred_rams]
  set problems {}
  set widths {}
  set edges [list [[lindex $motion_rams 0] getBBox]]
  foreach inst $ordered {
    lappend edges [$inst getBBox]
  }
  for {set index 0} {$index < 8} {incr index} {
    set west [lindex $edges $index]
    set east [lindex $edges [expr {$index + 1}]]
    set gap [microns [expr {[$east xMin] - [$west xMax]}]]
    if {$index == 0 || $index % 2} {
      lappend widths [format %.2f $gap]
      if {$gap - 2 * $macro_halo < $min_row_length} {
        lappend problems "channel west of macro $index is $gap um"
      }
    } elseif {$gap >= 2 * $macro_halo} {
      lappend problems "macros [expr {$index - 1}] and $index stand $gap um apart"
    }
  }
  set last [microns [expr {$core_x1 - [[lindex $edges 8] xMax]}]]
  if {$last >= $macro_halo} {
    lappend problems "macro 7 ends $last um short of the east edge"
  }
  result [expr {![llength $problems]}] "macro channels" \
    [expr {[llength $problems] ? [join $problems "; "] : "pin channels of $widths um"}]
}

check "keep-outs" {
  set problems {}
  foreach inst [concat $motion_rams $pred_rams] {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend problems "[$inst getName] has none"
      continue
    }
    set box [$inst getBBox]
    set kept [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    foreach row_box $row_boxes {
      if {[$row_box xMin] < [lindex $kept 2] && [$row_box xMax] > [lindex $kept 0] &&
          [$row_box yMin] < [lindex $kept 3] && [$row_box yMax] > [lindex $kept 1]} {
        lappend problems "a row enters the keep-out of [$inst getName]"
        break
      }
    }
    if {[microns [$halo xMin]] < $macro_halo} {
      lappend problems "[$inst getName] keeps [microns [$halo xMin]] um"
    }
  }
  result [expr {![llength $problems]}] "keep-outs" \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "halo and no rows around all 9 macros"}]
}

# =============================================================================
# Rows and taps
# =============================================================================

check "row length" {
  set short 0
  set shortest 1e9
  foreach box $row_boxes {
    set length [microns [$box dx]]
    set shortest [expr {min($shortest, $length)}]
    if {$length < $min_row_length} {
      incr short
    }
  }
  result [expr {$short == 0}] "row length" \
    [format "%d rows, shortest %.2f um, %d under %.0f um" [llength $row_boxes] $shortest $short $min_row_length]
}

# A tap in a cell's own row serves both of its wells, one in the row below or
# above serves the well it shares with that row.
check "tap reach" {
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lassign [$inst getLocation] x y
      dict lappend taps $y $x
    }
  }
  dict for {y xs} $taps {
    dict set taps $y [lsort -integer $xs]
  }
  set reach [expr {round($tap_reach * $dbu)}]
  set row_height [$site getHeight]
  set far 0
  set first_far ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
    set covered {}
    foreach offset [list 0 -$row_height $row_height] {
      set best 1e12
      if {[dict exists $taps [expr {$y + $offset}]]} {
        foreach x [dict get $taps [expr {$y + $offset}]] {
          set best [expr {min($best, abs($x - $centre))}]
        }
      }
      lappend covered [expr {$best <= $reach}]
    }
    lassign $covered own below above
    if {!($own || ($below && $above))} {
      incr far
      if {$first_far eq ""} {
        set first_far [$inst getName]
      }
    }
  }
  set count [tcl::mathop::+ 0 {*}[lmap xs [dict values $taps] {llength $xs}]]
  result [expr {$far == 0}] "tap reach" \
    [expr {$far ? "$far cells beyond $tap_reach um, first $first_far" : "$count taps, every cell within $tap_reach um"}]
}

# =============================================================================
# Pins
# =============================================================================

proc pin_side {port} {
  set box [$port getBBox]
  if {[$box xMin] <= [$::die xMin]} {return W}
  if {[$box xMax] >= [$::die xMax]} {return E}
  if {[$box yMin] <= [$::die yMin]} {return S}
  if {[$box yMax] >= [$::die yMax]} {return N}
  return inside
}

proc expected_side {name} {
  switch -glob $name {
    cand_*  {return N}
    nbr_*   {return S}
    res_*   {return E}
    s_axi_* {return E}
    default {return W}
  }
}

proc port_x {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc port_y {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

check "pin sides" {
  set wrong {}
  set high {}
  set count 0
  set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
  foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$port getName]
    set side [pin_side $port]
    if {$side ne [expected_side $name]} {
      lappend wrong "$name on $side"
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high $name
        }
      }
    }
  }
  result [expr {![llength $wrong]}] "pin sides" \
    [expr {[llength $wrong] ? "[llength $wrong] wrong: [lrange $wrong 0 5]" : "$count signal pins by group"}]
  result [expr {![llength $high]}] "pin layers" \
    [expr {[llength $high] ? "above $max_signal_layer: [lrange $high 0 5]" : "all at or below $max_signal_layer"}]
}

check "clock pin" {
  set clock_y [port_y core_clk]
  set lower {}
  foreach port [$block getBTerms] {
    if {[pin_side $port] eq "W" && [$port getName] ne "core_clk" && [port_y [$port getName]] <= $clock_y} {
      lappend lower [$port getName]
    }
  }
  result [expr {[pin_side [$block findBTerm core_clk]] eq "W" && ![llength $lower]}] "clock pin" \
    [expr {[llength $lower] ? "below it: [lrange $lower 0 3]" : "core_clk lowest on the west edge"}]
}

check "lane pins" {
  set previous -1
  set problems {}
  for {set lane 0} {$lane < 32} {incr lane} {
    set xs {}
    for {set bit [expr {10 * $lane}]} {$bit < 10 * $lane + 10} {incr bit} {
      lappend xs [port_x "cand_pred\[$bit\]"] [port_x "cand_src\[$bit\]"]
    }
    set centre [mean $xs]
    if {$centre <= $previous} {
      lappend problems $lane
    }
    set previous $centre
  }
  result [expr {![llength $problems]}] "lane pins" \
    [expr {[llength $problems] ? "lanes out of order: $problems" : "32 lanes west to east"}]
}

check "neighbour pins" {
  set ordered [order_by_index $pred_rams]
  set problems {}
  for {set group 0} {$group < 8} {incr group} {
    set xs {}
    for {set bit [expr {64 * $group}]} {$bit < 64 * $group + 64} {incr bit} {
      lappend xs [port_x "nbr_data\[$bit\]"]
    }
    set pair [expr {$group / 2 * 2}]
    set west [[lindex $ordered $pair] getBBox]
    set east [[lindex $ordered [expr {$pair + 1}]] getBBox]
    set centre [mean $xs]
    if {$centre < [$west xMax] || $centre > [$east xMin]} {
      lappend problems $group
    } elseif {($group % 2) != ($centre > ([$west xMax] + [$east xMin]) / 2.0)} {
      lappend problems $group
    }
  }
  result [expr {![llength $problems]}] "neighbour pins" \
    [expr {[llength $problems] ? "groups away from their macro: $problems" : "each 64-bit group beside its macro"}]
}

check "result pins" {
  set result_ys {}
  set axi_ys {}
  foreach port [$block getBTerms] {
    switch -glob [$port getName] {
      res_*   {lappend result_ys [port_y [$port getName]]}
      s_axi_* {lappend axi_ys [port_y [$port getName]]}
    }
  }
  result [expr {[tcl::mathfunc::max {*}$result_ys] < [tcl::mathfunc::min {*}$axi_ys]}] "result pins" \
    "res_* from [microns [tcl::mathfunc::min {*}$result_ys]] to [microns [tcl::mathfunc::max {*}$result_ys]] um, below s_axi_*"
}

# =============================================================================
# Supply layers
# =============================================================================

check "supply layers" {
  set layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set missing {}
  foreach layer [list M1 M8 $top_supply_layer] {
    if {![dict exists $layers $layer]} {
      lappend missing $layer
    }
  }
  result [expr {![llength $missing]}] "supply layers" \
    [expr {[llength $missing] ? "no straps on $missing" : "straps on [lsort [dict keys $layers]]"}]
}

# Routed designs are read from the DEF's net section, since the wires of a
# database have no shape list in Tcl.
check "signal wires" {
  set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
  set high_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      lappend high_layers [$layer getName]
    }
  }
  set channel [open $placed_def]
  set in_nets 0
  set routed 0
  set high 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)} $line -> layer]} {
      incr routed
      if {$layer in $high_layers} {
        incr high
      }
    }
  }
  close $channel
  result [expr {$high == 0}] "signal wires" "$high of $routed wire segments above $max_signal_layer"
}

# =============================================================================
# Scan chains
# =============================================================================

proc driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port [$port getName]]
    }
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list pin $other]
    }
  }
  return ""
}

# Follows a net back through buffers and inverter pairs to the first other
# driver.
proc source_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set found [driver $iterm]
    if {[lindex $found 0] ne "pin"} {
      return $found
    }
    set pin [lindex $found 1]
    set inst [$pin getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list pin [$inst getName]/[[$pin getMTerm] getName]]
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

proc synchronizer_input {inst} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set found [driver $iterm]
    if {[lindex $found 0] eq "port"} {
      return [string match *rst_n [lindex $found 1]]
    }
    if {[lindex $found 0] ne "pin"} {
      return 0
    }
    set inst [[lindex $found 1] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set iterm [$inst findITerm A]
  }
  return 0
}

set chains {}
check "chain list" {
  set file [open $chain_file]
  set current ""
  set line_number 0
  while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain (\d+) (\S+) (\S+) (core|cfg) (\d+)$} $line -> index scan_in scan_out domain length]} {
      set current $index
      dict set chains $index [dict create in $scan_in out $scan_out domain $domain length $length]
      set listed($index) {}
    } elseif {$current ne "" && [regexp {^\S+$} $line]} {
      lappend listed($current) $line
    } else {
      error "line $line_number not understood: $line"
    }
  }
  close $file
  foreach index [dict keys $chains] {
    dict set chains $index flops $listed($index)
  }
  set short {}
  dict for {index chain} $chains {
    if {[llength [dict get $chain flops]] != [dict get $chain length]} {
      lappend short $index
    }
  }
  result [expr {![llength $short]}] "chain list" \
    [expr {[llength $short] ? "chains whose flop count disagrees: $short" : "[dict size $chains] chains read"}]
}

check "chain count" {
  set lengths [lmap chain [dict values $chains] {llength [dict get $chain flops]}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  result [expr {[dict size $chains] == $target_chains}] "chain count" \
    "[dict size $chains] chains, target $target_chains"
  result [expr {$longest <= $target_chain_flops}] "chain length" \
    "longest $longest flops, target at most $target_chain_flops"
}

# A spare flop joins the scan checks once an ECO has taken its SE off the
# group's tie net.
proc idle_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} {
    return 1
  }
  set net [$pin getNet]
  return [expr {$net eq "NULL" || [string match spare_g*_tie_* [$net getName]]}]
}

check "chain coverage" {
  set seen {}
  set twice {}
  dict for {index chain} $chains {
    foreach name [dict get $chain flops] {
      if {[dict exists $seen $name]} {
        lappend twice $name
      }
      dict set seen $name $index
    }
  }
  set missing {}
  set plain {}
  set scan_count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[idle_spare $inst]} {
      continue
    }
    if {[string match SDF* $master]} {
      incr scan_count
      if {![dict exists $seen [$inst getName]]} {
        lappend missing [$inst getName]
      }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend plain [$inst getName]
    }
  }
  set problems {}
  if {[llength $missing]} {lappend problems "[llength $missing] scan flops on no chain"}
  if {[llength $twice]}   {lappend problems "[llength $twice] on two chains"}
  if {[llength $plain]}   {lappend problems "[llength $plain] flops without scan, first [lindex $plain 0]"}
  if {[dict size $seen] != $scan_count} {lappend problems "[dict size $seen] listed, $scan_count placed"}
  result [expr {![llength $problems]}] "chain coverage" \
    [expr {[llength $problems] ? [join $problems "; "] : "all $scan_count scan flops, each on one chain"}]
}

check "chain wiring" {
  set broken {}
  dict for {index chain} $chains {
    set expected [list port [dict get $chain in]]
    foreach name [dict get $chain flops] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend broken "$index: no instance $name"
        break
      }
      if {[source_of [$inst findITerm SI]] ne $expected} {
        lappend broken "$index: $name"
        break
      }
      set expected [list pin $name/QN]
    }
    set port [$block findBTerm [dict get $chain out]]
    set found {}
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set found [source_of [$inst findITerm A]]
        } else {
          set found [list pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    if {$found ne $expected} {
      lappend broken "$index: [dict get $chain out]"
    }
  }
  result [expr {![llength $broken]}] "chain wiring" \
    [expr {[llength $broken] ? "broken at [lrange $broken 0 4]" : "every chain from scan_in through its flops to scan_out"}]
}

# The cfg_clk tree is walked from the pin that the constraints define the
# clock on, through buffers, inverters and clock gates, to the flops.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {$pin eq "CLK"} {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}

check "chain domains" {
  set config_flops {}
  foreach source [get_property [get_clocks cfg_clk] sources] {
    set net [[sta::sta_to_db_pin $source] getNet]
    foreach name [clock_sinks $net] {
      dict set config_flops $name 1
    }
  }
  if {![dict size $config_flops]} {
    error "no register on cfg_clk"
  }
  set mixed {}
  dict for {index chain} $chains {
    set kinds {}
    foreach name [dict get $chain flops] {
      dict set kinds [expr {[dict exists $config_flops $name] ? "cfg" : "core"}] 1
    }
    if {[dict size $kinds] > 1 || [dict keys $kinds] ne [dict get $chain domain]} {
      lappend mixed $index
    }
  }
  result [expr {![llength $mixed]}] "chain domains" \
    [expr {[llength $mixed] ? "chains across clock trees: $mixed" : "[dict size $config_flops] cfg_clk flops on chains of their own"}]
}

check "chain ends" {
  set bad {}
  dict for {index chain} $chains {
    set last [$block findInst [lindex [dict get $chain flops] end]]
    if {$last ne "NULL" && [synchronizer_input $last]} {
      lappend bad "$index ([$last getName])"
    }
  }
  result [expr {![llength $bad]}] "chain ends" \
    [expr {[llength $bad] ? "end on a synchronizer: $bad" : "no chain ends on a synchronizer's first stage"}]
}

# Every SE pin reaches scan_en through buffers only, and the port drives a
# handful of them.
check "scan enable" {
  set loose {}
  set pins 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[idle_spare $inst]} {
      continue
    }
    if {[string match SDF* $master] || [string match ICG* $master]} {
      incr pins
      if {[source_of [$inst findITerm SE]] ne {port scan_en}} {
        lappend loose [$inst getName]
      }
    }
  }
  set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
  result [expr {![llength $loose]}] "scan enable" \
    [expr {[llength $loose] ? "[llength $loose] SE pins off scan_en, first [lindex $loose 0]" : "$pins SE pins on scan_en"}]
  result [expr {$fanout <= 16}] "scan enable tree" "scan_en drives $fanout pins"
}

finish
