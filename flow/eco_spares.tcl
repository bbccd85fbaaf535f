# =============================================================================
# eco_spares.tcl : STATUS bit 4 wired from spare cells
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

set corners {ss ff}
load_modes $::env(ECO_START) $corners

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_net {name pin} {
  set net [[[inst_of $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is open"
  }
  return $net
}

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
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# =============================================================================
# Nets of release 1.3
# =============================================================================

# Registers keep their names, so the nets that the new logic reads are found
# at register pins where they can be. The others are named as release 1.3's
# final database has them, whose DEF the ECO's start check holds to its sum.
set reg(status3)      {u_regs.status\[3\]$_DFF_P_}
set reg(seen3)        {u_regs.status_clear_seen\[3\]$_DFF_P_}
set reg(clear3)       {u_regs.status_clear\[3\]$_DFF_P_}
set reg(rdata4)       {u_regs.s_axi_rdata\[4\]$_DFFE_PP_}
set reg(write_data4)  {u_regs.write_data\[4\]$_DFFE_PP_}

set tap(rdata4_hold)  [[pin_net $reg(rdata4) D] getName]
set tap(write_data4n) [[pin_net $reg(write_data4) QN] getName]

# res_valid & ~res_ready, the inverted core reset, ~(read transfer),
# ~(STATUS read and mapped), the STATUS write with byte 0 and the
# configuration reset. Each is a branch whose wires in release 1.3 stay on
# M5 and below, so that the masks above M5 keep their shapes.
set tap(stall)        _016815_
set tap(core_run)     net1528
set tap(read_idle)    net4255
set tap(read_other)   _017458_
set tap(write_status) _017760_
set tap(cfg_reset)    _017674_
foreach name [array names tap] {
  net_of $tap($name)
}

# =============================================================================
# Spare cells
# =============================================================================

# status[4] and its core logic use group 20, below the status registers.
# The configuration domain's clear and the core domain's clear handshake
# use group 28, above them. Each flop keeps QN only, so its register holds
# the true value and the gates take the inverted output.
#
# Each flop goes ahead of that register in its chain, except
# status_clear[4]: the link into status_clear[3] comes from s_axi_rdata[10],
# whose output would then drive a port and 20 um more wire, so it goes after.
set flops {
  spare_g20_flop_0 {u_regs.status[4]}            status3 eco_status4_n            ahead
  spare_g28_flop_0 {u_regs.status_clear[4]}      clear3  eco_status_clear4_n      after
  spare_g28_flop_1 {u_regs.status_clear_seen[4]} seen3   eco_status_clear_seen4_n ahead
}

# spare, then its pins and nets; the short names are taps of release 1.3
set gates {
  spare_g20_inv_0   {A eco_status_clear4_n Y eco_status_clear4}
  spare_g20_oai22_0 {A1 eco_status4_n A2 eco_status_clear4 B1 eco_status4_n B2 eco_status_clear_seen4_n Y eco_status4_keep}
  spare_g20_nor2_0  {A stall B eco_status4_keep Y eco_status4_next_n}
  spare_g20_inv_1   {A eco_status4_next_n Y eco_status4_next}
  spare_g20_nand2_0 {A core_run B eco_status4_next Y eco_status4_d_n}
  spare_g20_nand2_1 {A eco_status4_d_n B eco_status4_d_n Y eco_status4_d}
  spare_g20_aoi22_0 {A1 read_idle A2 read_idle B1 read_other B2 read_other Y eco_status_read}
  spare_g20_ao22_0  {A1 eco_status_read A2 eco_status4_next B1 rdata4_hold B2 rdata4_hold Y eco_rdata4_d}
  spare_g28_nor2_0  {A write_data4n B cfg_reset Y eco_status_clear4_data}
  spare_g28_ao22_0  {A1 eco_status_clear4_data A2 write_status B1 eco_status_clear4_data B2 write_status Y eco_status_clear4_d}
  spare_g28_inv_0   {A core_run Y eco_core_reset}
  spare_g28_nor2_1  {A eco_core_reset B eco_status_clear4_n Y eco_status_clear_seen4_d}
}

set flop_inputs {
  spare_g20_flop_0 eco_status4_d
  spare_g28_flop_0 eco_status_clear4_d
  spare_g28_flop_1 eco_status_clear_seen4_d
}


proc eco_net {name} {
  if {[info exists ::tap($name)]} {
    return [net_of $::tap($name)]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# A spare's pin leaves its tie net, which stays dont_touch for the spares
# that remain.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
}

set used {}
foreach {name pins} $gates {
  set inst [inst_of $name]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    eco_connect $inst $pin [eco_net $net]
  }
  lappend used $name
}

foreach {name register sibling output side} $flops {
  set inst [inst_of $name]
  $inst setDoNotTouch 0
  eco_connect $inst D [eco_net [dict get $flop_inputs $name]]
  eco_connect $inst QN [eco_net $output]
  lappend used $name
}

# The read data flop of bit 4 takes the new next state, which keeps the old
# one as its second term.
eco_connect [inst_of $reg(rdata4)] D [eco_net eco_rdata4_d]

# =============================================================================
# Clocks and scan
# =============================================================================

# Each used flop takes the clock leaf and the scan enable of the register
# it sits beside in function. Ahead of that register in its chain, the link
# that fed the register, with any hold cell on it, feeds the new flop, the
# new flop feeds the register on their shared leaf, and the register's own
# link to the next flop stays as release 1.3 has it. After the register, the
# new flop takes over the register's link to the next flop.
set channel [open $::env(ECO_CHAINS)]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {hypot($x1 - $x2, $y1 - $y2) / $::dbu}]
}

foreach {name register sibling_key output side} $flops {
  set inst [inst_of $name]
  set sibling [inst_of $reg($sibling_key)]
  set old_leaf [[$inst findITerm CLK] getNet]
  set leaf [[$sibling findITerm CLK] getNet]
  if {$leaf ne $old_leaf} {
    eco_connect $inst CLK $leaf
  }
  eco_connect $inst SE [[$sibling findITerm SE] getNet]

  set position [lsearch -exact $chain_lines [$sibling getName]]
  if {$position < 0} {
    error "eco: [$sibling getName] is in no chain"
  }
  if {$side eq "ahead"} {
    set previous [lindex $chain_lines [expr {$position - 1}]]
    if {[string match "chain *" $previous]} {
      set previous [lindex $previous 2]
    }
    eco_connect $inst SI [[$sibling findITerm SI] getNet]
    eco_connect $sibling SI [[$inst findITerm QN] getNet]
    set chain_lines [linsert $chain_lines $position $name]
    set link "$previous -> $name -> [$sibling getName]"
  } else {
    set next_name [lindex $chain_lines [expr {$position + 1}]]
    set next [$block findInst $next_name]
    if {$next eq "NULL"} {
      error "eco: [$sibling getName] ends its chain"
    }
    eco_connect $inst SI [[$next findITerm SI] getNet]
    eco_connect $next SI [[$inst findITerm QN] getNet]
    set chain_lines [linsert $chain_lines [expr {$position + 1}] $name]
    set link "[$sibling getName] -> $name -> $next_name"
  }

  puts [format "eco: %-18s %-28s clock %s (was %s), chain %s" $name $register \
    [$leaf getName] [$old_leaf getName] $link]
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

# Register map: the spares keep their names, and each holds its register's
# true value with QN as its only output.
set channel [open $build_dir/register_map.txt w]
puts $channel "# rtl_register spare output"
foreach {name register sibling output side} $flops {
  puts $channel "$register $name QN=~Q"
}
close $channel

# =============================================================================
# Use list
# =============================================================================

# Every used spare with its function, its nets and the distance from its
# centre to the farthest cell that it takes a signal from or gives one to.
# Other loads of the nets that it reads don't count, nor do scan enable and
# clock.
proc logic_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SE"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return [lsort -unique $found]
}

set registers {}
foreach {name register sibling output side} $flops {
  dict set registers $name $register
}

set channel [open $build_dir/eco_spares_used.txt w]
puts $channel "# spare cell group function pin=net ... farthest_logic_um"
foreach name $used {
  set inst [inst_of $name]
  regexp {^spare_(g\d+)_} $name -> group
  set function [expr {[dict exists $registers $name] ? [dict get $registers $name] : "logic"}]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq {NULL} ? {-} : [$net getName]}]"
  }
  set farthest 0.0
  foreach other [logic_neighbours $inst] {
    set farthest [expr {max($farthest, [distance_um $inst $other])}]
  }
  puts $channel [format "%s %s %s %s %s %.2f" $name [[$inst getMaster] getName] $group $function [join $pins " "] $farthest]
  puts [format "eco: %-18s %-22s farthest cell it reads or drives %.2f um" $name [[$inst getMaster] getName] $farthest]
}
close $channel
puts "eco: [llength $used] spare cells used"

# =============================================================================
# Timing where the change reaches
# =============================================================================

# The data and scan inputs of the used flops, of the changed read data flop
# and of the flops whose scan input moved
set reached {}
foreach {name register sibling output side} $flops {
  lappend reached $name
  foreach iterm [[[[inst_of $name] findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend reached [[$iterm getInst] getName]
    }
  }
}
lappend reached $reg(rdata4)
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

# =============================================================================
# Changed nets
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

# No cell may have moved, changed or gone.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    puts "eco: new cell $name"
    incr moved
  } elseif {[dict get $placed_before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "eco: $name moved or changed"
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $placed_before]} {
  error "eco: the cells differ from release 1.3's"
}

connect_supplies
estimate_parasitics -placement
time_built_tree
report_reached "ends reached by the change, placed"
report_stage_timing

# =============================================================================
# Results
# =============================================================================

check_placement -verbose
write_db  $build_dir/7_patch.odb
write_def $build_dir/7_patch.def
