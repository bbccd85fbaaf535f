# ==============================================================================
# checks.tcl : constraint, macro and supply checks of a stage
# ==============================================================================

set stage $::env(STAGE)
set mode  $::env(MODE)

set report_dir [file join $::env(BUILD_DIR) reports]
file mkdir $report_dir

set failures {}

# ==============================================================================
# Design
# ==============================================================================

# Slow corner, LVT ahead of SLVT so that the first file sets the units
foreach path [lsort [glob [file join $::env(LIB_DIR) asap7sc7p5t_*_SS_nldm_*.lib]]] {
    read_liberty $path
}
foreach name [list $::env(PRED_MACRO) fakeram7_256x34] {
    read_liberty [file join $::env(LIB_DIR) $name.lib]
}

read_db [file join $::env(BUILD_DIR) $stage.odb]
read_sdc $::env(SDC_[string toupper $mode])

set block [ord::get_db_block]

# ==============================================================================
# Constraints
# ==============================================================================

# check_setup prints nothing when every port has a delay, every register a
# clock and every endpoint a check.
set setup_report [file join $report_dir ${stage}_${mode}_check_setup.rpt]
check_setup -verbose > $setup_report

set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    puts $findings
    lappend failures "constraints of mode $mode leave gaps ($setup_report)"
}

# Macros and supplies are the same in every mode.
if {$mode ne "func"} {
    if {[llength $failures]} {
        puts "FAIL: [join $failures {; }]"
        exit 1
    }
    puts "PASS: $stage, mode $mode"
    exit 0
}

# ==============================================================================
# Macros
# ==============================================================================

set core [$block getCoreArea]
set row  [lindex [$block getRows] 0]
set site [$row getSite]
lassign [$row getOrigin] row_x row_y
set site_width  [$site getWidth]
set site_height [$site getHeight]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]

    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend failures "macro $name is not placed"
        continue
    }

    # Inside the core
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }

    # On the row and site grid
    lassign [$inst getLocation] x y
    if {($x - $row_x) % $site_width != 0 || ($y - $row_y) % $site_height != 0} {
        lappend failures "macro $name at ($x, $y) is off the site grid"
    }

    # Apart from every other macro
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# ==============================================================================
# Supplies
# ==============================================================================

# Every supply pin must sit on a supply net of its own kind.
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        dict set supply_nets [$net getName] [$net getSigType]
    }
}
foreach kind {POWER GROUND} {
    if {$kind ni [dict values $supply_nets]} {
        lappend failures "no $kind net"
    }
}

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$open_pins < 20} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    lappend failures "$open_pins supply pins are not on their nets"
}

# The grid of each supply net must be one connected piece.
dict for {name kind} $supply_nets {
    set grid_report [file join $report_dir ${stage}_${name}_grid.rpt]
    if {[catch {check_power_grid -net $name -error_file $grid_report} message]} {
        lappend failures "supply net $name is not connected: $message"
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "PASS: $stage, mode $mode, [llength $macros] macros, supplies [dict keys $supply_nets]"
