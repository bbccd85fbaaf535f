# ==============================================================================
# synth_wrapper.tcl : synthesis of the views check's wrapper
# ==============================================================================

set top       kingcup_obmc_wrapper
set check_dir $::env(VIEWS_CHECK_DIR)

set_thread_count $::env(THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

# The block's own slow-corner libraries, LVT first for the units, then the
# block's SS view, which makes kingcup_obmc a cell: a black box with timing.
set libraries {}
foreach name $::env(SYNTH_LIBS) {
    lappend libraries [file join $::env(LIB_DIR) $name]
}
lappend libraries $::env(VIEWS_LIB)
read_liberty {*}$libraries

set_dont_use {*x1p*_ASAP7_* *xp*_ASAP7_*}

# Every port register stays, under its source name.
set_register_policy keep
set_keep_registers

# ==============================================================================
# Design and constraints
# ==============================================================================

read_rtl -top $top $::env(VIEWS_WRAPPER)
read_sdc $::env(VIEWS_SDC)

synthesize

# ==============================================================================
# Results
# ==============================================================================

write_netlist [file join $check_dir $top.v]

report_results          > [file join $check_dir $top.results.rpt]
report_cell_usage       > [file join $check_dir $top.usage.rpt]
report_checks -path_count 5 > [file join $check_dir $top.paths.rpt]
