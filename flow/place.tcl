# =============================================================================
# place.tcl : scan insertion, global and detailed placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
load_design $build_dir/2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set vt    [lindex $vt_tags 0]

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_cell {master_name name net_in net_out x y} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# =============================================================================
# Scan flops
# =============================================================================

# ASAP7 has scan twins of the QN flops only. Each flop is rebuilt in place
# under its own name, so that equivalence finds every register again.
set scan_enable [port_net scan_en]
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive tag]} {
    lappend plain_flops [list $inst SDF${edge}x${drive}_ASAP7_75t_$tag]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}

foreach entry $plain_flops {
  lassign $entry inst scan_master
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
}

# Clock gates open in shift.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    join_pin $inst SE $scan_enable
    lappend clock_gates $inst
  }
}
puts "scan: [llength $plain_flops] flops replaced, [llength $clock_gates] clock gates on scan_en"

# =============================================================================
# Global placement
# =============================================================================

# Drivers of macro inputs keep free sites beside them, where hold buffers for
# the macros' setup and hold window can go later.
set macro_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && ![$master isBlock] && ![string match TIE* [$master getName]]} {
        dict set macro_drivers [[$driver getInst] getName] 1
      }
    }
  }
}
set_placement_padding -instances [dict keys $macro_drivers] \
  -left $hold_padding -right $hold_padding
puts "placement: [dict size $macro_drivers] macro drivers padded"

global_placement -timing_driven -density $place_density

# =============================================================================
# Scan chains
# =============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of_pin {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop whose D comes from a reset port through buffers only is the first
# stage of a synchronizer. It must not end a chain, or the crossing check
# sees the port reach scan_out.
proc synchronizer_input {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach port [$net getBTerms] {
      if {[string match *rst_n [$port getName]]} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set config_flops {}
foreach cell [all_registers -clock cfg_clk -cells] {
  dict set config_flops [[sta::sta_to_db_inst $cell] getName] 1
}

set core_flops {}
set config_list {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[dict exists $config_flops [$inst getName]]} {
      lappend config_list $inst
    } else {
      lappend core_flops $inst
    }
  }
}

# The branch of the clock tree that a flop hangs from: its clock gate, or the
# free tree.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# A branch's flops in a band, walked east and back west in four strips, so
# that each link joins near neighbours, which the tree puts on one leaf net
proc strip_walk {items low high} {
  set walk {}
  for {set strip 0} {$strip < 4} {incr strip} {
    set bottom [expr {$low + $strip * ($high - $low) / 4.0}]
    set top [expr {$low + ($strip + 1) * ($high - $low) / 4.0}]
    set strip_items {}
    foreach item $items {
      set y [lindex $item 1]
      if {$y >= $bottom && ($y < $top || ($strip == 3 && $y <= $high))} {
        lappend strip_items $item
      }
    }
    set order [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend walk {*}[lsort -integer -index 0 $order $strip_items]
  }
  return $walk
}

# Chains of one clock tree each: the core flops in horizontal bands. A shift
# link between two gated branches takes hold buffers for their skew, so the
# flops of one branch follow each other. The branches of a band are ranked by
# mean position, taken east on even ranks and back west on odd ones, so that
# both ends face the west pins.
proc band_chains {flops count} {
  set items {}
  foreach inst $flops {
    lappend items [list {*}[centre $inst] $inst]
  }
  set items [lsort -integer -index 1 $items]
  set total [llength $items]
  set chains {}
  for {set band 0} {$band < $count} {incr band} {
    set band_items [lrange $items [expr {$band * $total / $count}] \
      [expr {($band + 1) * $total / $count - 1}]]
    set branches {}
    foreach item $band_items {
      dict lappend branches [clock_branch [lindex $item 2]] $item
    }
    set ranked {}
    dict for {branch branch_items} $branches {
      set sum 0
      foreach item $branch_items {
        incr sum [lindex $item 0]
      }
      lappend ranked [list [expr {$sum / [llength $branch_items]}] $branch $branch_items]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set low [lindex $band_items 0 1]
    set high [lindex $band_items end 1]
    set east {}
    set west {}
    set rank 0
    foreach entry $ranked {
      set walk [strip_walk [lindex $entry 2] $low $high]
      if {$rank % 2} {
        set west [linsert $west 0 [lreverse $walk]]
      } else {
        lappend east $walk
      }
      incr rank
    }
    set chain {}
    foreach branch_items [concat $east $west] {
      foreach item $branch_items {
        lappend chain [lindex $item 2]
      }
    }
    lappend chains $chain
  }
  return $chains
}

set config_count [expr {max(1, ([llength $config_list] + $scan_chain_length - 1) / $scan_chain_length)}]
set core_count [expr {$scan_chain_count - $config_count}]
set chains {}
foreach chain [band_chains $core_flops $core_count] {
  lappend chains [list core $chain]
}
foreach chain [band_chains $config_list $config_count] {
  lappend chains [list cfg $chain]
}

# Ports are numbered from the south along the west edge, so chains take them
# in the order of their mean height.
set ranked {}
foreach entry $chains {
  set sum 0
  foreach inst [lindex $entry 1] {
    incr sum [lindex [centre $inst] 1]
  }
  lappend ranked [list [expr {$sum / max(1, [llength [lindex $entry 1]])}] {*}$entry]
}
set ranked [lsort -integer -index 0 $ranked]

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out domain flops, then the flops from scan_in"
set index 0
foreach entry $ranked {
  lassign $entry height domain chain
  if {[llength $chain] > $scan_chain_length} {
    puts "WARNING: chain $index holds [llength $chain] flops, over $scan_chain_length"
  }
  if {[llength $chain] > 1 && [synchronizer_input [lindex $chain end]]} {
    set chain [linsert [lrange $chain 0 end-2] end [lindex $chain end] [lindex $chain end-1]]
  }

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    join_pin $inst SI $previous
    set previous [output_net $inst QN]
  }

  # The port's old driver, a buffer of the tie-low net, is replaced by one
  # at the port behind the last flop.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
  }
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $port connect $out_net
  set core [$block getCoreArea]
  lassign [centre $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  new_cell BUFx2_ASAP7_75t_$vt scan_out_buffer_$index $previous $out_net $x $y

  # Timing repair may otherwise replace the buffer, which the scan reorder of
  # the clock tree stage joins to the chain's new last flop.
  set_dont_touch [get_cells scan_out_buffer_$index]

  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] $domain [llength $chain]"
  foreach inst $chain {
    puts $chain_file [$inst getName]
  }
  incr index
}
close $chain_file

# Ties and buffers left with nothing to drive go.
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          set used 1
        }
      }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      set swept 1
    }
  }
}

# =============================================================================
# Scan enable tree
# =============================================================================

# Loads are cut into clusters of neighbours, strip by strip, and each cluster
# gets a buffer at its centre; the buffers are clustered again up to the port.
proc buffer_level {net loads fanout level} {
  set items {}
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    lappend items [list $x $y $iterm]
  }
  set items [lsort -integer -index 1 $items]
  set clusters [expr {([llength $items] + $fanout - 1) / $fanout}]
  set strips [expr {max(1, round(sqrt($clusters)))}]
  set per_strip [expr {([llength $items] + $strips - 1) / $strips}]
  set buffers {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set strip_items [lsort -integer -index 0 \
      [lrange $items [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
    for {set first 0} {$first < [llength $strip_items]} {incr first $fanout} {
      set group [lrange $strip_items $first [expr {$first + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set name scan_en_${level}_[llength $buffers]
      set branch [odb::dbNet_create $::block $name]
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $branch
      }
      set buffer [new_cell BUFx4_ASAP7_75t_$::vt ${name}_buffer $net $branch \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      lappend buffers [$buffer findITerm A]
    }
  }
  return $buffers
}

# Buffers that placement may have put on the net are taken out first, so the
# tree is the same whichever step buffered it.
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set branch [[$inst findITerm Y] getNet]
      if {$branch ne "NULL"} {
        lappend loads {*}[tree_loads $branch]
        odb::dbNet_destroy $branch
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set loads [tree_loads $scan_enable]
foreach iterm $loads {
  if {[$iterm getNet] ne $scan_enable} {
    $iterm connect $scan_enable
  }
}
puts "scan: [llength $loads] scan_en loads"
set level 0
set fanout 32
while {[llength $loads] > 8} {
  set loads [buffer_level $scan_enable $loads $fanout $level]
  set fanout 12
  incr level
}
puts "scan: [llength $ranked] chains, scan_en tree of $level levels"

# =============================================================================
# Spare cells
# =============================================================================

source [file join [file dirname [info script]] spares.tcl]

connect_supplies
write_db      $build_dir/3_place_gp.odb
write_def     $build_dir/3_place_gp.def
set physical_cells {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/3_place_gp.v

# =============================================================================
# Repair and detailed placement
# =============================================================================

estimate_parasitics -placement
repair_design

# =============================================================================
# Shared ties
# =============================================================================

# Repair gives every tied pin a tie cell of its own, which put 512 ties on
# the write masks of the register files. Neighbouring pins of one macro share
# a tie instead, tie_group pins each, and those nets are held whole.
set tie_group 16
set tie_cells_before 0
set tie_cells_after 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
        lassign [centre_of_pin $iterm] x y
        dict lappend tied [[$driver getMaster] getName] [list $y $iterm $driver]
      }
    }
  }
  dict for {master pins} $tied {
    set pins [lsort -integer -index 0 $pins]
    incr tie_cells_before [llength $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_group} {
      set group [lrange $pins $first [expr {$first + $tie_group - 1}]]
      lassign [lindex $group [expr {[llength $group] / 2}]] y keep_iterm keep_tie
      set keep_net [$keep_iterm getNet]
      foreach entry $group {
        lassign $entry y iterm tie
        if {$tie eq $keep_tie} {
          continue
        }
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $keep_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
      set_dont_touch [$keep_net getName]
      incr tie_cells_after
    }
  }
}
puts "ties: macro pins on $tie_cells_before tie cells now share $tie_cells_after"

repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

connect_supplies
write_db  $build_dir/4_place.odb
write_def $build_dir/4_place.def

# =============================================================================
# Static drop
# =============================================================================

# The platform gives M8 and M9 no resistance, which the drop analysis
# refuses. The extraction rules' values stand in.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
file delete $build_dir/reports/ir_drop.rpt
foreach net {VDD VSS} {
  tee -file $build_dir/reports/ir_drop.rpt -append \
    [list analyze_power_grid -net $net -source_type FULL]
}
