# =============================================================================
# hold_census.tcl : where the hold repair cells sit, by path kind
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set input $::env(CENSUS_DB)
read_db $input
set block [ord::get_db_block]

proc is_hold_cell {inst} {
  string match HB* [[$inst getMaster] getName]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# =============================================================================
# Endpoints and start points
# =============================================================================

proc endpoint_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[string match SDF* $master]} {
    return [dict get {SI scan_shift D flop_data SE scan_enable CLK clock} $pin]
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  return logic
}

# Kinds of the endpoints that a hold cell feeds through other hold cells
proc endpoints_below {inst} {
  set kinds {}
  set net [[output_pin $inst] getNet]
  if {[llength [$net getBTerms]]} {
    lappend kinds output_port
  }
  foreach iterm [load_pins $net] {
    set load [$iterm getInst]
    if {[is_hold_cell $load]} {
      lappend kinds {*}[endpoints_below $load]
    } else {
      lappend kinds [endpoint_kind $iterm]
    }
  }
  return [lsort -unique $kinds]
}

# The start of the path above a hold cell, through hold and port buffers
proc start_above {inst} {
  set net [[input_pin $inst] getNet]
  if {[llength [$net getBTerms]]} {
    return input_port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set name [$driver getName]
      set master [[$driver getMaster] getName]
      if {[is_hold_cell $driver] || [string match input* $name]} {
        return [start_above $driver]
      }
      if {[string match SDF* $master]} {
        return flop
      }
      if {[[$driver getMaster] isBlock]} {
        return macro
      }
      return logic
    }
  }
  return none
}

# =============================================================================
# Census
# =============================================================================

set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set kind "[start_above $inst] -> [join [endpoints_below $inst] +]"
  dict incr counts $kind
  incr total
}

puts [format "%-44s %7s %7s" "path (start -> endpoints)" cells share]
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-44s %7d %6.1f%%" $kind $count [expr {100.0 * $count / $total}]]
}
puts [format "%-44s %7d" total $total]

# =============================================================================
# Scan shift links
# =============================================================================

# The clock gate above a flop and the leaf net of its clock pin
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  while {1} {
    set driver [output_pin_of_net $net]
    if {$driver eq ""} {
      return [list free $leaf]
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [list [$cell getName] $leaf]
    }
    set net [[input_pin $cell] getNet]
  }
}

proc output_pin_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set links {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set cells 0
  set source ""
  while {[set driver [output_pin_of_net $net]] ne ""} {
    set cell [$driver getInst]
    if {[is_hold_cell $cell]} {
      incr cells
      set net [[input_pin $cell] getNet]
      continue
    }
    if {[string match SDF* [[$cell getMaster] getName]]} {
      set source $cell
    }
    break
  }
  if {$source eq ""} {
    continue
  }
  lassign [clock_branch $source] gate_from leaf_from
  lassign [clock_branch $inst] gate_to leaf_to
  if {$gate_from ne $gate_to} {
    set kind "across clock gates"
  } elseif {$leaf_from ne $leaf_to} {
    set kind "across leaf nets"
  } else {
    set kind "on one leaf net"
  }
  dict incr links "$kind links"
  dict incr links "$kind cells" $cells
}

puts ""
puts [format "%-24s %7s %11s" "shift link" links "hold cells"]
foreach kind {"on one leaf net" "across leaf nets" "across clock gates"} {
  set count [expr {[dict exists $links "$kind links"] ? [dict get $links "$kind links"] : 0}]
  set cells [expr {[dict exists $links "$kind cells"] ? [dict get $links "$kind cells"] : 0}]
  puts [format "%-24s %7d %11d" $kind $count $cells]
}
