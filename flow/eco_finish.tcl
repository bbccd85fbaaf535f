# =============================================================================
# eco_finish.tcl : final views, parasitics and static drop of the ECO
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
load_design $build_dir/7_route.odb

# =============================================================================
# Database and netlist
# =============================================================================

# Extraction drops the router's patches from the database, so the final
# database and DEF are written ahead of it.
connect_supplies
write_db  $build_dir/8_final.odb
write_def $build_dir/8_final.def

set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/8_final.v

# =============================================================================
# Checks
# =============================================================================

check_placement
detailed_route -check_only -output_drc $build_dir/reports/drc_8_final.rpt

# =============================================================================
# Parasitics
# =============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_final.spef

# =============================================================================
# Static drop
# =============================================================================

# As at placement, M8 and M9 take the extraction rules' resistance, which
# the platform leaves out, and each macro its planned power. Cell power
# counts the extracted wires.
read_spef $build_dir/8_final.spef
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
file delete $build_dir/reports/ir_drop_8_final.rpt
foreach net {VDD VSS} {
  tee -file $build_dir/reports/ir_drop_8_final.rpt -append \
    [list analyze_power_grid -net $net -source_type FULL]
}
