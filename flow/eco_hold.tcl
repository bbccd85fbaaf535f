# =============================================================================
# eco_hold.tcl : ECO nets routed below M6, every other wire held
# =============================================================================

source [file join [file dirname [info script]] scenes.tcl]

# The router moves sound wires to make way and reroutes any net with wire
# above its top layer, so in this session every net that the ECO did not
# touch becomes a special net whose shapes are fixed. The session starts
# from the DEF, and only the routes of the touched nets are taken from it.
read_timing_views ss
read_physical_views
read_def $build_dir/7_patch.def
read_sdc -mode func $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set channel [open $build_dir/7_patch_nets.txt]
set changed {}
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel

# =============================================================================
# Held wires
# =============================================================================

set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# =============================================================================
# Route
# =============================================================================

# No touched net has wire above M5 in release 1.3, so M6 and M7 keep their
# masks.
set eco_top_layer M5
set_routing_layers -signal $min_signal_layer-$eco_top_layer -clock $min_clock_layer-$eco_top_layer
global_route
set drc_file $build_dir/reports/drc_7_hold.rpt
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $eco_top_layer \
  -output_drc $drc_file -verbose 1
puts "eco: [marker_count $drc_file] markers left after detailed route"

write_db  $build_dir/7_hold.odb
write_def $build_dir/7_hold.def
