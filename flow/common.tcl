# =============================================================================
# common.tcl : layout settings, views, design and constraints
# =============================================================================

# =============================================================================
# Settings
# =============================================================================

# A configuration's settings file may give its own value of a setting
# through the environment; without one, release 2.0's value holds.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# floorplan
set core_utilization     46.0
set die_aspect           1.25
set core_margin          2.16
set die_outline          [setting DIE_OUTLINE {178.902 143.100}]
set macro_halo           1.08
set motion_region_height 45.0
set tap_distance         25

# pins and routing
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set min_signal_layer     M2
set max_signal_layer     M7
set min_clock_layer      M4
set top_supply_layer     M9

# power of each macro in the drop analysis, in W, from the configuration's
# settings: the prediction macro, then the motion macro
set macro_power          [list $::env(PRED_MACRO) $::env(PRED_MACRO_W) fakeram7_256x34 $::env(MOTION_MACRO_W)]

# placement
set place_density        [setting PLACE_DENSITY 0.62]
set hold_padding         4

# spares
set spare_columns        8
set spare_grid_rows      7

# scan
set scan_chain_count     25
set scan_chain_length    650

# =============================================================================
# Environment
# =============================================================================

set top          $::env(DESIGN)
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $::env(LIB_DIR)
set pred_macro   $::env(PRED_MACRO)
set macro_masters [list $pred_macro fakeram7_256x34]
file mkdir $build_dir/reports
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Threshold flavours follow the Liberty that synthesis unpacked.
set vt_tags {}
foreach path [lsort [glob -nocomplain -directory $lib_dir asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib]] {
  regexp {SEQ_([A-Z]+)VT_SS} [file tail $path] -> tag
  lappend vt_tags $tag
}
if {$vt_tags eq ""} {
  error "no standard-cell Liberty in $lib_dir"
}

# =============================================================================
# Views
# =============================================================================

proc macro_view {name extension} {
  foreach dir [list $::lib_dir $::platform_dir/lib/NLDM $::platform_dir/lef] {
    if {[file exists $dir/$name.$extension]} {
      return $dir/$name.$extension
    }
  }
  error "no $extension view of $name"
}

proc read_physical_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $::vt_tags {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach name $::macro_masters {
    read_lef [macro_view $name lef]
  }
}

# One Liberty file a cell family and flavour. The macros have a typical view
# only, which serves every corner.
proc read_timing_views {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files {}
    foreach tag $::vt_tags {
      set families {}
      set pattern asap7sc7p5t_*_${tag}VT_[string toupper $corner]_nldm_*.lib
      foreach path [lsort [glob -directory $::lib_dir $pattern]] {
        set family [lindex [split [file tail $path] _] 1]
        if {![dict exists $families $family]} {
          dict set families $family $path
        }
      }
      lappend files {*}[dict values $families]
    }
    foreach name $::macro_masters {
      lappend files [macro_view $name lib]
    }
    set ::liberty_files($corner) $files
    foreach path $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $path
      } else {
        read_liberty $path
      }
    }
  }
}

# =============================================================================
# Supplies and layers
# =============================================================================

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc set_layers {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
    -clock $::min_clock_layer-$::max_signal_layer
}

# =============================================================================
# Design
# =============================================================================

proc load_design {input {corners ss}} {
  read_timing_views $corners
  if {[string match *.odb $input]} {
    read_db $input
  } else {
    read_physical_views
    read_verilog $input
    link_design $::top
  }

  read_sdc -mode func $::env(SDC_FUNC)
  source $::platform_dir/setRC.tcl

  # Flops and their scan twins stay LVT.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFF*_SL SDF*_SL}

  # Layers need tracks, which the floorplan makes.
  if {[string match *.odb $input]} {
    set_layers
  }
}
