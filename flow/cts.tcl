# =============================================================================
# cts.tcl : clock tree, trunk rule and timing repair
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set corners {ss ff}
load_modes $build_dir/4_place.odb $corners

set db    [ord::get_db]
set block [ord::get_db_block]
set vt    [lindex $vt_tags 0]

# =============================================================================
# Settings
# =============================================================================

set tree_cells    {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
set trunk_vt      SL
set tree_skew     40
set trunk_layers  M6-M7
set setup_margin  5
set hold_margin   14
set hold_cells    HB*xp67_ASAP7_75t_L

# Levels of the register tree that the macros' clock is taken above the
# leaves: their inputs need 50 ps of hold.
set macro_clock_lead 1

# Clock gates drive their flops without a tree buffer, sized by their
# count of flops. A gate with more than the last count keeps a tree, since
# no gate drives 49 to 64 flops within the 60 ps clock slew of sign-off.
set gate_sizes    {20 ICGx5 39 ICGx6p67DC}

# The platform prices clock wires at 51 ohm/um, three times what the tree's
# own layers have.
set_wire_rc -clock -layer M5

# =============================================================================
# Port buffers
# =============================================================================

# Every switching port meets a buffer and nothing else. The clock input is
# left out, and so is scan_en, which drives its own tree from placement.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_$vt
detailed_placement

# =============================================================================
# Macro clock pins
# =============================================================================

# The tree builder would give the macros a tree of their own, clocked well
# before the flops. Their pins are taken off now and hung on the register
# tree once it stands.
set clock_port [$block findBTerm core_clk]
set macro_clock_pins {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "clock: [llength $macro_clock_pins] macro clock pins off the tree"

# =============================================================================
# Clock tree
# =============================================================================

# A gate that drives its flops straight needs its edge when a register
# leaf does, and as a leaf gate it is balanced beside the register leaves.
# Left with a buffer behind it, it needs its edge a level earlier, and the
# builder clusters it with the tops of register subtrees nearby, which then
# hang a level deeper than their neighbours and launch late. The gate sits
# at the middle of its flops. The configuration clock's gate keeps its
# tree.
set leaf_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend flops [$iterm getInst]
    }
  }
  set size ""
  foreach {limit cell} $gate_sizes {
    if {$size eq "" && [llength $flops] <= $limit} {
      set size $cell
    }
  }
  if {[string match *cfg_clock_gate* [$inst getName]] || $size eq ""} {
    continue
  }
  replace_cell [$inst getName] ${size}_ASAP7_75t_$vt
  lappend leaf_gates [$inst getName]
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
}
puts "clock: [llength $leaf_gates] gates drive their flops straight"
detailed_placement
set_cts_config -leaf_gates $leaf_gates

# The root cell goes to the root of every tree, gated ones too, and those
# below the trunk are made LVT again further down.
clock_tree_synthesis \
  -buf_list [lmap name $tree_cells {string cat $name _ASAP7_75t_ $vt}] \
  -root_buf BUFx16f_ASAP7_75t_$trunk_vt \
  -max_skew $tree_skew \
  -apply_ndr none

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Buffers of the tree below a net, each as {instance gated leaf}: gated when
# a clock gate lies above it, leaf when it drives a flop.
proc tree_buffers {net {gated 0}} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set below [tree_buffers [[$inst findITerm Y] getNet] $gated]
      set leaf 0
      foreach load [loads_of [[$inst findITerm Y] getNet]] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      lappend found [list $inst $gated $leaf] {*}$below
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[tree_buffers [[$inst findITerm GCLK] getNet] 1]
    }
  }
  return $found
}

# =============================================================================
# Trunk
# =============================================================================

# The trunk runs from the port through single buffers to the first one that
# branches, which the builder puts near the middle of the die, and keeps the
# SLVT root cell. Its nets and the first branches get double spacing, and the
# trunk itself keeps to the two top signal layers.
set clock_net [$clock_port getNet]
set trunk_buffers {}
set trunk_nets [list $clock_net]
set net $clock_net
while {1} {
  set loads [loads_of $net]
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  lappend trunk_buffers $inst
  set net [[$inst findITerm Y] getNet]
  lappend trunk_nets $net
}
if {![llength $trunk_buffers]} {
  error "the clock port drives no trunk buffer"
}

set tree [tree_buffers $clock_net]
set relaxed 0
foreach entry $tree {
  lassign $entry inst gated leaf
  set master [[$inst getMaster] getName]
  set wanted [expr {$inst in $trunk_buffers ? $trunk_vt : $vt}]
  if {![string match *_$wanted $master]} {
    replace_cell [$inst getName] [regsub {_[A-Z]+$} $master _$wanted]
    incr relaxed
  }
}
puts "trunk: $relaxed tree buffers set to their threshold flavour"

# The builder may leave the root well inside the die, behind a long wire from
# the port. It goes to the legal site nearest the clock pin instead, where
# the trunk begins.
set box [$clock_port getBBox]
set root [lindex $trunk_buffers 0]
set core [$block getCoreArea]
$root setLocation \
  [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}] \
  [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
detailed_placement

# The rule keeps the least width. No layer's table of widths has twice the
# least, and the router then writes the whole rule off as taper.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $trunk_layers [lmap net [lrange $trunk_nets 0 end-1] {$net getName}]

foreach inst $trunk_buffers {
  lassign [$inst getLocation] x y
  puts [format "trunk %-28s %-22s (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "trunk: [llength [loads_of [lindex $trunk_nets end]]] branches at the end"

# =============================================================================
# Macros onto the register tree
# =============================================================================

# Each macro gets a buffer of its own beside its clock pins, fed from the net
# that feeds the nearest ungated leaf, so that it takes its edge at about the
# time of the flops. The buffer is large because the two clock pins of a
# register file load it with 50 fF.
set leaves {}
foreach entry $tree {
  lassign $entry inst gated leaf
  if {$leaf && !$gated} {
    lappend leaves $inst
  }
}

set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set index 0
dict for {macro pins} $macro_pins {
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # The source is taken macro_clock_lead levels above the leaf's own input,
  # so that the macro takes its edge earlier than the flops that drive it.
  set source [[$best findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_lead} {incr level} {
    set driver [driver_of $source]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set source [[$driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_$vt] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s beside %s, %.1f um away, fed from %s" [$macro getName] [$best getName] \
    [expr {$best_distance / 1000.0}] [$source getName]]
  incr index
}
detailed_placement

# =============================================================================
# Timing of the built tree
# =============================================================================

connect_supplies
estimate_parasitics -placement
time_built_tree
estimate_parasitics -placement

# =============================================================================
# Scan chains by leaf net
# =============================================================================

# The chains are stitched again now that each flop's leaf net and clock
# arrival are known, and before hold repair prices their links.
source [file join [file dirname [info script]] scan_reorder.tcl]

# =============================================================================
# Repair
# =============================================================================

foreach corner $corners {
  report_clock_latency -scenes $corner
}
report_stage_timing

repair_design
repair_timing -setup -setup_margin $setup_margin

# The platform bars the delay cells with the other small cells, which leaves
# hold repair chains of plain buffers: several for each macro input, whose
# hold time is 50 ps. They are allowed for hold repair alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# =============================================================================
# Results
# =============================================================================

estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -scenes $corner
}
report_stage_timing
report_design_area
puts [format "slvt share %.1f %%" [report_vt_share]]

connect_supplies
write_db  $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
