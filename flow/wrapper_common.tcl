# =============================================================================
# wrapper_common.tcl : views and design of the views check's wrapper
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set wrapper     kingcup_obmc_wrapper
set check_dir   $::env(VIEWS_CHECK_DIR)
set handoff_dir $::env(HANDOFF_DIR)

# One corner a session: the kit's cells and the block's view of that corner.
# The block's abstract LEF places it as a macro.
proc load_wrapper {corner input} {
  read_timing_views $corner
  read_liberty $::handoff_dir/${::top}_$corner.lib
  if {[string match *.odb $input]} {
    read_db $input
  } else {
    read_physical_views
    read_lef $::handoff_dir/$::top.lef
    read_verilog $input
    link_design $::wrapper
  }
  read_sdc $::env(VIEWS_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
}
