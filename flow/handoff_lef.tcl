# =============================================================================
# handoff_lef.tcl : abstract LEF of the routed block
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)

# The final stage of the release 1.1 flow, or another one named
set final_stage 6_final
if {[info exists ::env(FINAL_STAGE)]} {
  set final_stage $::env(FINAL_STAGE)
}
load_design $build_dir/$final_stage.odb

set work_dir $handoff_dir/work
file mkdir $work_dir

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Microns as the LEF writer gives them, without trailing zeros
proc microns {value} {
  return [regsub {\.?0+$} [format %.3f [expr {double($value) / $::dbu}]] {}]
}

# =============================================================================
# Abstract
# =============================================================================

# The writer gives the outline, the pins and the M9 straps as supply pins,
# but obstructs every layer over the whole die, the implants and M9 with
# its supply pins too. Its obstructions are replaced below.
set raw_file $work_dir/${top}_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_file

# The writer's own stamp line is dropped, so the view names only the make
# target that writes it.
set in [open $raw_file]
set raw [lsearch -all -inline -not [split [read $in] \n] {*generated-by:*}]
close $in

set obs_at [lsearch -exact $raw "  OBS"]
if {$obs_at < 0} {
  error "no obstructions in $raw_file"
}
set head [lrange $raw 0 [expr {$obs_at - 1}]]

# =============================================================================
# Supply pins
# =============================================================================

# Each supply net's straps on the top layer must stand in the LEF as its
# pin, shape for shape.
proc lef_pin_rects {lines net layer} {
  set rects {}
  set inside 0
  set on_layer 0
  foreach line $lines {
    if {[string trim $line] eq "PIN $net"} {
      set inside 1
    } elseif {[string trim $line] eq "END $net"} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
      set on_layer [expr {$name eq $layer}]
    } elseif {$inside && $on_layer && [regexp {^\s*RECT\s+(.*) ;} $line -> coords]} {
      lappend rects [join $coords " "]
    }
  }
  return [lsort $rects]
}

proc strap_rects {net layer} {
  set rects {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend rects [join [list [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]] " "]
    }
  }
  return [lsort $rects]
}

foreach net {VDD VSS} {
  set pins   [lef_pin_rects $head $net $top_supply_layer]
  set straps [strap_rects $net $top_supply_layer]
  if {![llength $straps]} {
    error "$net has no straps on $top_supply_layer"
  }
  if {$pins ne $straps} {
    error "$net: the LEF has [llength $pins] pin shapes on $top_supply_layer, the database [llength $straps] straps"
  }
  puts "supply pin $net: [llength $pins] straps on $top_supply_layer"
}

# =============================================================================
# Obstructions
# =============================================================================

# Signal routing and the macros fill M1 to M7, and the M8 straps run across
# the whole die under the supply pins, so each of these layers is obstructed
# over the outline. M9 holds the supply pins alone and stays open.
set die [$block getDieArea]
set outline [join [list [microns [$die xMin]] [microns [$die yMin]] \
  [microns [$die xMax]] [microns [$die yMax]]] " "]
set obs_layers {M1 M2 M3 M4 M5 M6 M7 M8}

set lines [list \
  "# $top.lef : abstract of the routed block, written by make handoff" \
  {*}$head "  OBS"]
foreach layer $obs_layers {
  lappend lines "    LAYER $layer ;" "     RECT  $outline ;"
}
lappend lines "  END" "END $top" "END LIBRARY" ""

set lef_file $handoff_dir/$top.lef
set out [open $lef_file w]
puts -nonewline $out [join $lines \n]
close $out

# =============================================================================
# Summary
# =============================================================================

set sides {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side [expr {[$box yMax] == [$die yMax] ? "north" :
                      [$box yMin] == [$die yMin] ? "south" :
                      [$box xMax] == [$die xMax] ? "east" :
                      [$box xMin] == [$die xMin] ? "west" : "inside"}]
      dict incr sides "$side $layer"
    }
  }
}
foreach key [lsort [dict keys $sides]] {
  puts [format "signal pins %-6s %-3s %5d" {*}$key [dict get $sides $key]]
}
puts "obstructions: [join $obs_layers {, }] over $outline"
puts "abstract: $lef_file"
