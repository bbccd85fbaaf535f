# =============================================================================
# clock_tree_removed.tcl : clock buffers of a loaded design taken out
# =============================================================================

# Every buffer on the clock port's net hands its loads to that net and goes,
# until the port drives the registers, gates and macros itself. The trees
# behind the clock gates stay.
set block    [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]

proc clock_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set queue [clock_buffers $port_net]
set removed 0
while {[llength $queue]} {
  set queue [lassign $queue inst]
  set branch [[$inst findITerm Y] getNet]
  lappend queue {*}[clock_buffers $branch]
  foreach load [$branch getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $port_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $branch
  incr removed
}
puts "clock_tree_removed: $removed buffers taken out"
