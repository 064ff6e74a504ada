# Session set-up for a layout stage

# Level, folders, corner and settings
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set settings flow/$design.cfg.tcl
if {[info exists ::env(SETTINGS)]} {
  set settings $::env(SETTINGS)
}
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
source flow/asap7.cfg.tcl
source $settings
file mkdir $build_dir/reports
puts "stage $stage of $design, settings $settings"

# Liberty at the stage's corners, SS alone unless the stage names others
# A stage that repairs hold names several corners, and each gets its own libraries.
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach lib_corner $corners {
  foreach lib [concat [kit_libs $lib_corner] [macro_libs $level_macros] [lmap view $block_views { dict get $view libs $lib_corner }]] {
    if {[llength $corners] > 1} {
      read_liberty -corner $lib_corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Settings of the layout tool's own, which the tool bindings name, once the design is
# loaded; they may add options of its own to the extraction
set extraction_options {}
proc tool_settings {} {
  if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
  }
}

# Physical views for a stage that starts from the netlist
proc read_physical_views {} {
  global tech_lef cell_lefs level_macros block_views
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef [macro_lefs $level_macros] {
    read_lef $lef
  }
  foreach view $block_views {
    read_lef [dict get $view lef]
  }
}

# Constraints and wire values, read again after each checkpoint
proc read_timing_setup {} {
  global design rc_script dont_use_cells stage scan_en_margin scan_en_margin_stages
  global output_hold_margin output_hold_margin_stages
  # The stages that the level's settings name read scan_en later by its scan_en_margin,
  # and ask its outputs for output_hold_margin more hold (see the constraints); the final
  # report and the views read the constraints alone.
  if {[info exists scan_en_margin] && $stage in $scan_en_margin_stages} {
    set ::layout_scan_en_margin $scan_en_margin
  } else {
    unset -nocomplain ::layout_scan_en_margin
  }
  if {[info exists output_hold_margin] && $stage in $output_hold_margin_stages} {
    set ::layout_output_hold_margin $output_hold_margin
  } else {
    unset -nocomplain ::layout_output_hold_margin
  }
  read_sdc constraints/$design.sdc
  source $rc_script
  set_dont_use $dont_use_cells
}

# Checkpoint of a stage
proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "wrote $build_dir/$name.odb"
}

# Placement region holding every instance whose name, read without escapes, fits one of
# its patterns; as a region, it keeps other cells out when legalizing
proc placement_group {block region} {
  lassign $region name patterns x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]
  set db_region [odb::dbRegion_create $block $name]
  $db_region setRegionType INCLUSIVE
  odb::dbBox_create $db_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $db_region $name]
  set members 0
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr matched
      }
    }
    if {!$matched} {
      error "$name holds no instance of $pattern"
    }
    incr members $matched
  }
  puts [format "region %-10s %5d instances in %.1f %.1f %.1f %.1f" $name $members $x0 $y0 $x1 $y1]
}
