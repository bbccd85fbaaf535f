# =============================================================================
# eco_patch.tcl : functional ECO cells into the routed database
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set corners {ss ff}
load_modes $::env(ECO_START) $corners

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Netlist snapshot
# =============================================================================

# Each net is remembered by its pins, so that every net whose pins change
# loses its wires and is routed again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

set before {}
foreach net [signal_nets] {
  dict set before [$net getName] [net_signature $net]
}
global_route -start_incremental

# =============================================================================
# Cones
# =============================================================================

# The database is written out as a plain list of cells and connections, from
# which the cone script finds what the new netlist lacks.
set dump_file $build_dir/7_patch_database.tsv
set dump [open $dump_file w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $dump [join [list inst [$inst getName] [[$inst getMaster] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      puts $dump [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]] "\t"]
    }
  }
}
foreach bterm [$block getBTerms] {
  puts $dump [join [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] "\t"]
}
close $dump

set edits_file $build_dir/7_patch_edits.tcl
exec python3 scripts/eco_cones.py --database $dump_file --netlist $::env(ECO_NETLIST) \
  --liberty {*}[glob $lib_dir/asap7sc7p5t_*_TT_*.lib $lib_dir/fake*.lib] \
  --tcl $edits_file --report $build_dir/7_patch_cones.txt >@ stdout 2>@ stderr

# =============================================================================
# Edits
# =============================================================================

set new_cells {}
set new_flops {}
set removed_cells {}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc connect_pins {inst pins} {
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect [net_of $name]
  }
}

proc eco_make_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_make_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  connect_pins $inst $pins
  lappend ::new_cells $inst
}

proc eco_make_flop {name master pins sibling} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  connect_pins $inst $pins
  lappend ::new_cells $inst
  lappend ::new_flops [list $inst [inst_of $sibling]]
}

proc eco_reconnect {name pin net} {
  set iterm [[inst_of $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [net_of $net]
}

proc eco_remove_cell {name} {
  lappend ::removed_cells $name
  set inst [inst_of $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

source $edits_file
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed"

# =============================================================================
# Placement
# =============================================================================

# Each new cell goes to the middle of the cells that drive its inputs and
# load its output, found again for cells that only meet other new cells.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend found $other_inst
      }
    }
  }
  return $found
}

set target {}
foreach inst $new_cells {
  dict set target $inst {}
}
foreach pair $new_flops {
  lassign $pair inst sibling
  dict set target $inst [centre $sibling]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach other [neighbours $inst] {
      if {[dict exists $target $other]} {
        if {[dict get $target $other] ne {}} {
          lappend points [dict get $target $other]
        }
      } else {
        lappend points [centre $other]
      }
    }
    foreach pair $new_flops {
      if {[lindex $pair 0] eq $inst} {
        lappend points [centre [lindex $pair 1]]
      }
    }
    if {[llength $points]} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set target $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}

# Fill cells in each row, by position. A new cell takes the run of fill
# nearest its target that is wide enough, and only the fill under it goes.
set rows {}
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] $row
}
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y cells} $fill {
  dict set fill $y [lsort -integer -index 0 $cells]
}

proc fill_runs {cells} {
  set runs {}
  set start {}
  set end {}
  foreach cell $cells {
    lassign $cell x_low x_high
    if {$start ne {} && $x_low == $end} {
      set end $x_high
    } else {
      if {$start ne {}} {
        lappend runs [list $start $end]
      }
      set start $x_low
      set end $x_high
    }
  }
  if {$start ne {}} {
    lappend runs [list $start $end]
  }
  return $runs
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set removed_fill 0

proc place_near {inst point} {
  global fill rows site_width removed_fill block dbu
  lassign $point x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  dict for {row_y cells} $fill {
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$best ne {} && $dy >= [lindex $best 0]} {
      continue
    }
    foreach run [fill_runs $cells] {
      lassign $run start end
      if {$end - $start < $width} {
        continue
      }
      set wanted [expr {$x - $width / 2}]
      set left [expr {min(max($wanted, $start), $end - $width)}]
      set left [expr {$start + (($left - $start) / $site_width) * $site_width}]
      set cost [expr {abs($left - $wanted) + $dy}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $left]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no room for [$inst getName]"
  }
  lassign $best cost row_y left
  set right [expr {$left + $width}]
  set kept {}
  foreach cell [dict get $fill $row_y] {
    lassign $cell x_low x_high fill_inst
    if {$x_high > $left && $x_low < $right} {
      odb::dbInst_destroy $fill_inst
      incr removed_fill
    } else {
      lappend kept $cell
    }
  }
  dict set fill $row_y $kept
  $inst setOrient [[dict get $rows $row_y] getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  puts [format "eco: %-40s %-22s at %8.3f %8.3f, %.2f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}] \
    [expr {double($cost) / $dbu}]]
}

foreach inst $new_cells {
  place_near $inst [dict get $target $inst]
}
puts "eco: $removed_fill fill cells made way"

# =============================================================================
# Clocks and scan
# =============================================================================

# The tree below the source that clocks the sibling flop: buffers and
# inverters are walked down from that source, and each net that reaches a
# flop is a leaf.
proc clock_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
}

proc leaf_nets {source} {
  set leaves {}
  set queue [list $source]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^S?DFF|^SDF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance {inst net} {
  lassign [centre $inst] x y
  lassign [centre [[$net getFirstOutput] getInst]] leaf_x leaf_y
  return [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
}

# Chain order of the clock tree stage, with the new flops after their
# siblings.
set chain_file $::env(ECO_CHAINS)
set channel [open $chain_file]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel

foreach pair $new_flops {
  lassign $pair inst sibling
  set clock [[$sibling findITerm CLK] getNet]
  set leaves [leaf_nets [clock_source $clock]]
  set leaf [lindex [lsort -real -index 1 [lmap net $leaves {list $net [distance $inst $net]}]] 0 0]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]

  # next flop of the chain after the sibling
  set sibling_name [$sibling getName]
  set position [lsearch -exact $chain_lines $sibling_name]
  if {$position < 0} {
    error "eco: [$sibling getName] is in no chain"
  }
  set next_line [lindex $chain_lines [expr {$position + 1}]]
  set next [$block findInst $next_line]
  if {$next eq "NULL"} {
    error "eco: [$sibling getName] ends its chain"
  }
  set link [[$next findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[string map {\\[ _ \\] _} [$inst getName]]_scan"]
    [$inst findITerm QN] connect $output
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $output
  [$inst findITerm SI] connect $link
  set chain_lines [linsert $chain_lines [expr {$position + 1}] [$inst getName]]
  puts "eco: [$inst getName] on [$leaf getName] ([format %.1f [expr {double([distance $inst $leaf]) / $dbu}]] um), chain link $sibling_name -> [$inst getName] -> $next_line"
}

# chain counts
set count 0
set header -1
for {set index 0} {$index < [llength $chain_lines]} {incr index} {
  set line [lindex $chain_lines $index]
  if {[string match "chain *" $line]} {
    if {$header >= 0} {
      lset chain_lines $header [regsub {\d+$} [lindex $chain_lines $header] $count]
    }
    set header $index
    set count 0
  } elseif {![string match "#*" $line]} {
    incr count
  }
}
lset chain_lines $header [regsub {\d+$} [lindex $chain_lines $header] $count]
set channel [open $build_dir/scan_chains_eco.txt w]
puts $channel [join $chain_lines \n]
close $channel

# =============================================================================
# Timing where the change reaches
# =============================================================================

# The ends that the change reaches: the data and scan inputs of the new and
# changed flops and of the flops whose scan input moved. An end under the
# hold margin gets a hold cell at its pin, placed as the new cells are.
set hold_margin 12
set hold_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set reached {}
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential]} {
    lappend reached [$inst getName]
  }
}
foreach line [split [read [open $edits_file]] \n] {
  if {[lindex $line 0] eq "eco_reconnect"} {
    lappend reached [lindex $line 1]
  }
}
foreach pair $new_flops {
  lassign $pair inst sibling
  set next [[[$inst findITerm QN] getNet] getITerms]
  foreach iterm $next {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend reached [[$iterm getInst] getName]
    }
  }
}
set reached [lsort -unique $reached]

proc end_pins {} {
  set pins {}
  foreach name $::reached {
    foreach pin {D SI} {
      lappend pins [get_pins $name/$pin]
    }
  }
  return $pins
}

proc worst_slack {pin scene check} {
  set paths [find_timing_paths -to $pin -scenes $scene -path_delay $check -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_reached {title} {
  puts "eco: $title"
  foreach pin [end_pins] {
    set figures {}
    foreach {scene check} {ss max ff min shift_ss max shift_ff min} {
      set slack [worst_slack $pin $scene $check]
      lappend figures [expr {$slack eq {} ? "-" : [format %.1f $slack]}]
    }
    puts [format "eco: %-44s setup %8s hold %6s  shift setup %8s hold %6s" [get_full_name $pin] {*}$figures]
  }
}

connect_supplies
estimate_parasitics -placement
time_built_tree
report_reached "ends reached by the change, placed"

set hold_added 0
foreach pin [end_pins] {
  for {set round 0} {$round < 4} {incr round} {
    set slack [expr {min([worst_slack $pin ff min], [worst_slack $pin shift_ff min])}]
    if {$slack >= $hold_margin} {
      break
    }
    set cell [lindex $hold_cells [expr {min(3, int(($hold_margin - $slack) / 8.0))}]]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco12_hold -net_name eco12_hold_net \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]]
    if {[catch {$buffer getName} buffer_name]} {
      set buffer_name [get_full_name $buffer]
    }
    set buffer_inst [$block findInst $buffer_name]
    lappend new_cells $buffer_inst
    place_near $buffer_inst [centre $buffer_inst]
    estimate_parasitics -placement
    incr hold_added
    puts "eco: [get_full_name $pin] hold [format %.1f $slack] ps, $buffer_name $cell added"
  }
}
puts "eco: $hold_added hold cells added"
if {$hold_added} {
  report_reached "ends reached by the change, after hold cells"
}

# =============================================================================
# Global route
# =============================================================================

set changed {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
}
set channel [open $build_dir/7_patch_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
puts "eco: [llength $changed] nets with changed pins lose their wires"
global_route -end_incremental

estimate_parasitics -global_routing
report_reached "ends reached by the change, global route"
report_stage_timing

# =============================================================================
# Results
# =============================================================================

check_placement -verbose
write_db  $build_dir/7_patch.odb
write_def $build_dir/7_patch.def
