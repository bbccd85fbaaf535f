# ==============================================================================
# synth.tcl : gate-level synthesis of the block
# ==============================================================================

set top       $::env(DESIGN)
set synth_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

# The order is the one given: LVT first, since the first file sets the units.
set libraries {}
foreach name $::env(SYNTH_LIBS) {
    lappend libraries [file join $::env(LIB_DIR) $name]
}
read_liberty {*}$libraries

# Flops without a scan twin, latches and the scan flops themselves are kept
# out, because the layout flow swaps each DFFHQN for the SDFH of its size after
# the floorplan. The platform's weak-drive cells are kept out for pin access.
set_dont_use {
    DFFHQx4_ASAP7_* DFFLQ*_ASAP7_* DFFASRHQN*_ASAP7_*
    DHL*_ASAP7_* DLL*_ASAP7_* SDF*_ASAP7_*
    *x1p*_ASAP7_* *xp*_ASAP7_*
}

# ==============================================================================
# Registers and clock gates
# ==============================================================================

# Registers keep their source names and polarity, even where they are
# constant or equal to others, so that the sign-off RTL check can follow them.
# A register stores its complement only under the free policy, and the RTL
# check then reports it as different, so the inverters behind QN stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables shared by 14 bits or more get a gate, with 39 bits at most behind
# one. The floor takes in the transpose tiles' entries, 14 bits each, which
# are written one cycle in eight or so and were clocked every cycle behind a
# multiplexer (runs/power-1.rst); it still keeps the tree builder to about
# 380 gated nets in place of over 1,100 small ones. The ceiling is the most
# flops that the largest gate drives within the 60 ps clock slew at TT, so
# that every gate is a leaf of the tree; wider enables are split. Inferred
# gates have SE tied low here, and the layout flow joins every SE to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 14 -max_bits 39

# ==============================================================================
# Design and constraints
# ==============================================================================

# The configuration's defines pick the top and the prediction buffer's depth.
set defines {}
foreach name $::env(RTL_DEFINES) {
    lappend defines -define $name=1
}

read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages [file join $synth_dir stages]

# ==============================================================================
# Results
# ==============================================================================

write_netlist $::env(NETLIST)
write_hints [file join $synth_dir hints]
write_register_record -stored [file join $synth_dir $top.registers.tsv]

report_results                           > [file join $synth_dir $top.results.rpt]
report_cell_usage                        > [file join $synth_dir $top.usage.rpt]
report_checks -path_count 20 -format end > [file join $synth_dir $top.endpoints.rpt]
report_checks -path_count 5              > [file join $synth_dir $top.paths.rpt]
report_estimate -path_count 4            > [file join $synth_dir $top.estimate.rpt]

# ------------------------------------------------------------------------------
# Cells by kind and threshold voltage
# ------------------------------------------------------------------------------

set kinds {flop clock_gate buffer tie logic standard LVT SLVT RVT macro}
foreach kind $kinds {
    set count($kind) 0
    set area($kind)  0.0
}

foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set keys {}

    if {[string match fake* $master]} {
        lappend keys macro
    } else {
        lappend keys standard
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend keys flop
        } elseif {[string match ICG* $master]} {
            lappend keys clock_gate
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend keys buffer
        } elseif {[string match TIE* $master]} {
            lappend keys tie
        } else {
            lappend keys logic
        }
        regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
        lappend keys [dict get {SL SLVT L LVT R RVT} $flavour]
    }

    foreach key $keys {
        incr count($key)
        set area($key) [expr {$area($key) + [get_property $cell area]}]
    }
}

set report [open [file join $synth_dir $top.cells.rpt] w]
puts $report [format "%-12s %8s %12s %8s" kind cells "area (um2)" "share"]
foreach kind $kinds {
    set share [expr {$kind eq "macro" ? "" : [format "%.1f%%" [expr {100.0 * $count($kind) / $count(standard)}]]}]
    puts $report [format "%-12s %8d %12.2f %8s" $kind $count($kind) $area($kind) $share]
}
close $report
