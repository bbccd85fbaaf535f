# =============================================================================
# clock_slew.tcl : clock gates sized by their routed leaf slew at TT
# =============================================================================

# A clock gate drives its flops without a tree buffer, and the tree stage
# sizes it by its count of flops on placement estimates. The routed wires
# can still reach far flops through long runs of the lower layers: on the
# derivative's run route-27 one gate of 14 flops reached 66.4 ps at TT in
# sign-off, against its limit of 60 ps. This stage times the routed block at
# TT, where sign-off holds the clock-pin slew, and gives each gate whose
# worst flop is over the aim the smallest gate of the kit that brings it
# under, on the same wires. Their nets are then routed again. Where no gate
# is over the aim, the routed database passes on as it is.

source [file join [file dirname [info script]] scenes.tcl]

set input  $build_dir/6_route
set output $build_dir/6_clock

# =============================================================================
# Settings
# =============================================================================

# Sign-off's limit is 60 ps. This timer read 69.9 ps where sign-off read
# 66.4 on the pin of route-27, so 58 ps here is about 54.5 ps there, a tenth
# under the limit.
set slew_aim   58.0
set gate_sizes {ICGx5 ICGx6p67DC ICGx8DC}

load_design $input.odb tt
set block [ord::get_db_block]

# The extracted parasitics serve this stage alone; the ECO stage extracts its
# own.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_clock_tt.spef
read_spef $build_dir/6_clock_tt.spef
time_built_tree

# =============================================================================
# Leaf slews
# =============================================================================

# Worst slew at the clock pins that a gate drives, in ps.
proc gate_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc clock_gates {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc report_gate_slews {label} {
  set worst 0.0
  set over 0
  foreach inst [clock_gates] {
    set slew [gate_slew $inst]
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $::slew_aim} {
      incr over
    }
  }
  puts [format "clock slew %s: worst %.1f ps behind a gate at TT, %d gates over %.1f ps" \
    $label $worst $over $::slew_aim]
}

report_gate_slews before

# =============================================================================
# Sizing
# =============================================================================

# Each gate over the aim is tried at each larger size in turn on its routed
# wires, and keeps the first that meets the aim, or the largest.
set resized {}
foreach inst [clock_gates] {
  set before [gate_slew $inst]
  if {$before <= $slew_aim} {
    continue
  }
  set master [[$inst getMaster] getName]
  regexp {^(ICG[^_]+)_ASAP7_75t_([A-Z]+)$} $master -> size tag
  set index [lsearch -exact $gate_sizes $size]
  if {$index < 0} {
    puts "clock slew: [$inst getName] ($master) is not a size this stage knows, left as it is"
    continue
  }
  foreach larger [lrange $gate_sizes [expr {$index + 1}] end] {
    replace_cell [$inst getName] ${larger}_ASAP7_75t_$tag
    if {[gate_slew $inst] <= $slew_aim} {
      break
    }
  }
  puts [format "clock slew: %s %s to %s, %.1f to %.1f ps" [$inst getName] $master \
    [[$inst getMaster] getName] $before [gate_slew $inst]]
  lappend resized $inst
}

# =============================================================================
# Placement and route of the resized gates
# =============================================================================

# The larger gates are legalised with every other cell locked, and their
# nets lose their wires and are routed again. The database is written
# before the extraction, which would drop the router's patches from it.
proc route_resized {resized} {
  global block build_dir vt_tags platform_dir output
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  connect_supplies

  set changed 0
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr changed
      }
    }
  }
  puts "clock slew: [llength $resized] gates resized, $changed nets to route again"
  global_route -end_incremental

  set drc_file $build_dir/reports/drc_6_clock.rpt
  detailed_route -output_drc $drc_file -verbose 1
  puts "clock slew: [marker_count $drc_file] markers left after detailed route"

  set fill_cells {}
  foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fill_cells
  connect_supplies
  check_placement -verbose
  write_db  $output.odb
  write_def $output.def

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_clock_tt.spef
  read_spef $build_dir/6_clock_tt.spef
  report_gate_slews after
}

if {[llength $resized]} {
  route_resized $resized
} else {
  file copy -force $input.odb $output.odb
  file copy -force $input.def $output.def
  puts "clock slew: no gate resized, $input.odb passed on"
}
