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

# Liberty at one corner, SS unless the stage names another
foreach lib [concat [kit_libs $corner] [macro_libs $level_macros] [lmap view $block_views { dict get $view lib }]] {
  read_liberty $lib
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
  global design rc_script dont_use_cells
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
