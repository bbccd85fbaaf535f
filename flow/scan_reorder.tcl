# =============================================================================
# scan_reorder.tcl : scan chains restitched by clock leaf net
# =============================================================================

# =============================================================================
# Settings
# =============================================================================

# Hold slack of a shift link before the skew between its two flops (ps), by
# where their clock paths part: on one leaf net, below one clock gate, or
# above a gate. The figures are the means of release 1.0's links at the fast
# corner ahead of hold repair. A link is priced in wire length for each
# picosecond by which its predicted slack falls short of the target, which
# sits one spread above the repair's 12 ps margin.
set reorder_link_slack    {leaf 19.4 branch 18.5 gate 14.9}
set reorder_hold_target   16.0
set reorder_price_per_ps  2.0
set reorder_early_derate  0.95
set reorder_late_derate   1.05
set reorder_passes        20

# =============================================================================
# Clock tree
# =============================================================================

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Early arrival at a pin in ps, at the corner where it comes first
proc reorder_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_min_rise]
}

# The nets from a leaf up to the clock port, each with the early arrival at
# its driver
proc reorder_tree_path {net} {
  global reorder_paths
  set leaf [$net getName]
  if {[info exists reorder_paths($leaf)]} {
    return $reorder_paths($leaf)
  }
  set path {}
  while {[set driver [reorder_driver $net]] ne ""} {
    set inst [$driver getInst]
    lappend path [$net getName] [reorder_arrival $inst [[$driver getMTerm] getName]]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  set reorder_paths($leaf) $path
  return $path
}

proc reorder_clock_gate {net} {
  global reorder_gates
  set leaf [$net getName]
  if {![info exists reorder_gates($leaf)]} {
    set reorder_gates($leaf) free
    foreach {name arrival} [reorder_tree_path $net] {
      set driver [reorder_driver [[ord::get_db_block] findNet $name]]
      if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set reorder_gates($leaf) [[$driver getInst] getName]
        break
      }
    }
  }
  return $reorder_gates($leaf)
}

# Early arrival at the driver of the lowest net that two leaves share
proc reorder_fork_arrival {leaf_a leaf_b} {
  global reorder_paths
  set shared {}
  foreach {name arrival} $reorder_paths($leaf_b) {
    dict set shared $name $arrival
  }
  foreach {name arrival} $reorder_paths($leaf_a) {
    if {[dict exists $shared $name]} {
      return $arrival
    }
  }
  return 0.0
}

# =============================================================================
# Chains
# =============================================================================

proc reorder_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pin or port behind a net, through buffers and inverters
proc reorder_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [reorder_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A flop whose D comes from a reset port through buffers only is the first
# stage of a synchronizer, and must not end a chain.
proc reorder_synchronizer_input {inst} {
  return [string match *rst_n [reorder_source [[$inst findITerm D] getNet]]]
}

# Chains of the placement list as {index domain flops}, checked against the
# netlist link by link
proc reorder_read_chains {path} {
  set block [ord::get_db_block]
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain (\d+) scan_in\[\d+\] scan_out\[\d+\] (core|cfg) (\d+)$} $line -> index domain]} {
      lappend chains [list $index $domain {}]
    } else {
      set inst [$block findInst $line]
      if {$inst eq "NULL" || ![llength $chains]} {
        error "scan reorder: $path lists $line, which the design lacks"
      }
      lset chains end 2 [concat [lindex $chains end 2] [list $inst]]
    }
  }
  close $file

  # Links against the netlist
  foreach chain $chains {
    lassign $chain index domain flops
    set expected "scan_in\[$index\]"
    foreach inst $flops {
      if {[reorder_source [[$inst findITerm SI] getNet]] ne $expected} {
        error "scan reorder: chain $index reaches [$inst getName] from another source than $expected"
      }
      set expected "[$inst getName]/QN"
    }
  }
  return $chains
}

# =============================================================================
# Link figures
# =============================================================================

proc reorder_link_kind {from to} {
  global reorder_gate
  if {$reorder_gate($from) ne $reorder_gate($to)} {
    return gate
  }
  if {[[[$from findITerm CLK] getNet] getName] ne [[[$to findITerm CLK] getNet] getName]} {
    return branch
  }
  return leaf
}

# Predicted hold slack of a link: the launch clock is taken early and the
# capture clock late below the net where their paths part.
proc reorder_link_slack {kind launch capture fork} {
  global reorder_link_slack reorder_early_derate reorder_late_derate
  set stretch [expr {$reorder_late_derate / $reorder_early_derate}]
  return [expr {[dict get $reorder_link_slack $kind] + ($launch - $fork) - ($capture - $fork) * $stretch}]
}

# Links of each kind, links whose predicted slack is under the hold target,
# and the Manhattan length of the flop-to-flop links in um
proc reorder_figures {chains} {
  global reorder_arrival reorder_hold_target
  set figures {leaf 0 branch 0 gate 0 risk 0 wire 0.0}
  foreach chain $chains {
    set flops [lindex $chain 2]
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      set kind [reorder_link_kind $from $to]
      dict incr figures $kind
      set leaf_from [[[$from findITerm CLK] getNet] getName]
      set leaf_to [[[$to findITerm CLK] getNet] getName]
      set fork [expr {$kind eq "leaf" ? 0.0 : [reorder_fork_arrival $leaf_from $leaf_to]}]
      if {$kind ne "leaf" && [reorder_link_slack $kind $reorder_arrival($from) $reorder_arrival($to) $fork] < $reorder_hold_target} {
        dict incr figures risk
      }
      lassign [reorder_centre $from] x0 y0
      lassign [reorder_centre $to] x1 y1
      dict set figures wire [expr {[dict get $figures wire] + (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    }
  }
  return $figures
}

# =============================================================================
# Order of one chain
# =============================================================================

# The flops of a chain are grouped by leaf net. The groups are ordered from
# scan_in back to scan_out by moving runs of one to three groups to the best
# place, which prices each link by the distance between group centres and
# its predicted hold shortfall. Each group is then walked from the flop
# nearest the last one.
proc reorder_chain {index flops} {
  global reorder_arrival reorder_gate reorder_hold_target reorder_price_per_ps reorder_passes

  # Groups, their centres and mean arrivals
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set names [dict keys $groups]
  set count [llength $names]
  for {set g 0} {$g < $count} {incr g} {
    set members [dict get $groups [lindex $names $g]]
    set sum_x 0
    set sum_y 0
    set sum_arrival 0.0
    foreach inst $members {
      lassign [reorder_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      set sum_arrival [expr {$sum_arrival + $reorder_arrival($inst)}]
    }
    set size [llength $members]
    set centre($g) [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    set arrival($g) [expr {$sum_arrival / $size}]
    set gate($g) $reorder_gate([lindex $members 0])
  }

  # Link prices in um, with the ports as group -1
  set price_per_dbu [expr {$reorder_price_per_ps * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  for {set g 0} {$g < $count} {incr g} {
    lassign $centre($g) x0 y0
    for {set h 0} {$h < $count} {incr h} {
      if {$g == $h} {
        continue
      }
      lassign $centre($h) x1 y1
      set kind [expr {$gate($g) ne $gate($h) ? "gate" : "branch"}]
      set fork [reorder_fork_arrival [lindex $names $g] [lindex $names $h]]
      set short [expr {$reorder_hold_target - [reorder_link_slack $kind $arrival($g) $arrival($h) $fork]}]
      set price($g,$h) [expr {abs($x1 - $x0) + abs($y1 - $y0) + max(0.0, $short) * $price_per_dbu}]
    }
    lassign [reorder_port_centre "scan_in\[$index\]"] x1 y1
    set price(-1,$g) [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lassign [reorder_port_centre "scan_out\[$index\]"] x1 y1
    set price($g,-1) [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set price(-1,-1) 0

  # Runs of groups moved while the price falls
  set order {}
  for {set g 0} {$g < $count} {incr g} {
    lappend order $g
  }
  for {set pass 0} {$pass < $reorder_passes} {incr pass} {
    set moved 0
    foreach length {1 2 3} {
      for {set first 0} {$first + $length <= [llength $order]} {incr first} {
        set last [expr {$first + $length - 1}]
        set run [lrange $order $first $last]
        set before [expr {$first > 0 ? [lindex $order $first-1] : -1}]
        set after [expr {$last + 1 < [llength $order] ? [lindex $order $last+1] : -1}]
        set head [lindex $run 0]
        set tail [lindex $run end]
        set saved [expr {$price($before,$head) + $price($tail,$after) - $price($before,$after)}]
        set rest [lreplace $order $first $last]
        set best_gain 1e-6
        set best_place -1
        for {set place 0} {$place <= [llength $rest]} {incr place} {
          set left [expr {$place > 0 ? [lindex $rest $place-1] : -1}]
          set right [expr {$place < [llength $rest] ? [lindex $rest $place] : -1}]
          set gain [expr {$saved - ($price($left,$head) + $price($tail,$right) - $price($left,$right))}]
          if {$gain > $best_gain} {
            set best_gain $gain
            set best_place $place
          }
        }
        if {$best_place >= 0} {
          set order [linsert $rest $best_place {*}$run]
          incr moved
        }
      }
    }
    if {!$moved} {
      break
    }
  }

  # Nearest neighbour walk through each group
  set walk {}
  lassign [reorder_port_centre "scan_in\[$index\]"] x y
  foreach g $order {
    set left [dict get $groups [lindex $names $g]]
    while {[llength $left]} {
      set best 0
      set best_distance 1e18
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [reorder_centre [lindex $left $i]] x1 y1
        set distance [expr {abs($x1 - $x) + abs($y1 - $y)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      lappend walk $inst
      set left [lreplace $left $best $best]
      lassign [reorder_centre $inst] x y
    }
  }

  # Synchronizer off the end
  if {[llength $walk] > 1 && [reorder_synchronizer_input [lindex $walk end]]} {
    set walk [linsert [lrange $walk 0 end-2] end [lindex $walk end] [lindex $walk end-1]]
  }
  return $walk
}

# =============================================================================
# Stitching
# =============================================================================

proc reorder_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc reorder_join {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The chain keeps the net from its scan_in buffer. The scan_out buffer moves
# to the new last flop.
proc reorder_stitch {index old_flops new_flops} {
  set block [ord::get_db_block]

  # Flops
  set previous [[[lindex $old_flops 0] findITerm SI] getNet]
  foreach inst $new_flops {
    reorder_join [$inst findITerm SI] $previous
    set previous [reorder_output_net $inst QN]
  }

  # Port buffer
  set buffer [$block findInst scan_out_buffer_$index]
  if {$buffer eq "NULL"} {
    error "scan reorder: no scan_out_buffer_$index"
  }
  unset_dont_touch [get_cells scan_out_buffer_$index]
  reorder_join [$buffer findITerm A] $previous

  # The buffer sits at its port, so that the port sees a short wire and a
  # sharp edge; the wire from the last flop is left to repair.
  lassign [reorder_port_centre "scan_out\[$index\]"] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Buffers and ties whose output now drives nothing
proc reorder_sweep {} {
  set block [ord::get_db_block]
  set removed 0
  set swept 1
  while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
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
        incr removed
        set swept 1
      }
    }
  }
  return $removed
}

# =============================================================================
# Reorder
# =============================================================================

# Leaf, gate and clock arrival of every flop
set reorder_chains [reorder_read_chains $build_dir/scan_chains.txt]
foreach chain $reorder_chains {
  foreach inst [lindex $chain 2] {
    set clock_net [[$inst findITerm CLK] getNet]
    reorder_tree_path $clock_net
    set reorder_arrival($inst) [reorder_arrival $inst CLK]
    set reorder_gate($inst) [reorder_clock_gate $clock_net]
  }
}
set reorder_before [reorder_figures $reorder_chains]

# New order and stitching
set reorder_new_chains {}
foreach chain $reorder_chains {
  lassign $chain index domain flops
  set walk [reorder_chain $index $flops]
  if {[lsort $walk] ne [lsort $flops]} {
    error "scan reorder: chain $index lost or gained flops"
  }
  reorder_stitch $index $flops $walk
  lappend reorder_new_chains [list $index $domain $walk]
}
set reorder_after [reorder_figures $reorder_new_chains]
puts "scan reorder: [reorder_sweep] buffers and ties left driving nothing removed"
detailed_placement

# List and summary
set chain_file [open $build_dir/scan_chains_cts.txt w]
puts $chain_file "# chain scan_in scan_out domain flops, then the flops from scan_in"
foreach chain $reorder_new_chains {
  lassign $chain index domain flops
  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] $domain [llength $flops]"
  foreach inst $flops {
    puts $chain_file [$inst getName]
  }
}
close $chain_file

puts [format "%-14s %9s %9s %9s %9s %11s" "scan links" "one leaf" "leaves" "gates" "hold risk" "SI wire um"]
foreach {label figures} [list before $reorder_before after $reorder_after] {
  puts [format "%-14s %9d %9d %9d %9d %11.0f" $label [dict get $figures leaf] [dict get $figures branch] \
    [dict get $figures gate] [dict get $figures risk] [dict get $figures wire]]
}

estimate_parasitics -placement
