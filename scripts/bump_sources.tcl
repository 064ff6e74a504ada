# Bump feed points of a level's supplies

# Level, layout and settings
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set output $::env(OUTPUT)
set corner SS
source flow/asap7.cfg.tcl
source flow/$design.cfg.tcl
foreach name {bump_layer bump_size bump_pitch bump_first bump_point_step} {
  if {![info exists $name]} {
    error "bump_sources: the settings of $design have no $name"
  }
}
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
puts "bump_sources: $design, die $die_width x $die_height um, bumps of $bump_size um every $bump_pitch um on $bump_layer"

# Straps of each supply on the bump layer, as boxes in um
proc straps {net_name} {
  global block dbu bump_layer
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $bump_layer} continue
      lappend boxes [list [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}] \
        [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}]]
    }
  }
  if {![llength $boxes]} {
    error "bump_sources: $net_name has no strap on $bump_layer"
  }
  return $boxes
}

# Feed points under each bump: along the middle of each strap that the bump covers
# VDD bumps stand on the first column, VSS bumps half a pitch east of them.
lassign $bump_first first_x first_y
set half [expr {$bump_size / 2}]
set points [dict create]
foreach {net_name shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  set boxes [straps $net_name]
  set bumps 0
  for {set y $first_y} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$first_x + $shift}]} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      set fed 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
        if {$vertical} {
          set middle [expr {($x0 + $x1) / 2}]
          if {$middle < $x - $half || $middle > $x + $half} continue
          for {set along [expr {$y - $half + $bump_point_step / 2}]} {$along < $y + $half} {set along [expr {$along + $bump_point_step}]} {
            if {$along < $y0 || $along > $y1} continue
            dict lappend points $net_name [list $middle $along]
            incr fed
          }
        } else {
          set middle [expr {($y0 + $y1) / 2}]
          if {$middle < $y - $half || $middle > $y + $half} continue
          for {set along [expr {$x - $half + $bump_point_step / 2}]} {$along < $x + $half} {set along [expr {$along + $bump_point_step}]} {
            if {$along < $x0 || $along > $x1} continue
            dict lappend points $net_name [list $along $middle]
            incr fed
          }
        }
      }
      if {!$fed} {
        error "bump_sources: the $net_name bump at $x $y covers no strap"
      }
      incr bumps
    }
  }
  puts "bump_sources: $net_name $bumps bumps, [llength [dict get $points $net_name]] feed points"
}

# Sources for the sign-off, as an included configuration file
set file [open $output w]
puts $file "# Bump feed points of $design, written by scripts/bump_sources.tcl from its power grid"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \["
  foreach point [dict get $points $net_name] {
    lassign $point x y
    puts $file [format "  \[\"%s\", %.3f, %.3f\]," $bump_layer $x $y]
  }
  puts $file "\]"
}
close $file
puts "bump_sources: wrote $output"
