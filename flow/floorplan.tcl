# Floorplan

set stage floorplan
source flow/open.tcl

# Netlist and constraints
read_physical_views
read_verilog $build_dir/synth/$design.v
link_design $design
tool_settings
read_timing_setup

# Die, core and rows
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $tracks_script
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros by master, in name order, onto their slots
# Positions snap to the site and row grid inside the core.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
# Place of the first signal pin on a layer of each direction, from the placed
# macro's origin: {layer offset} for x from the vertical pins and for y from the
# horizontal ones
proc pin_offsets {master_db orient} {
  set width [$master_db getWidth]
  set height [$master_db getHeight]
  set offsets [dict create]
  foreach mterm [$master_db getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orient in {MY R180}} {
          set centre_x [expr {$width - $centre_x}]
        }
        if {$orient in {MX R180}} {
          set centre_y [expr {$height - $centre_y}]
        }
        if {[$layer getDirection] eq "VERTICAL" && ![dict exists $offsets x]} {
          dict set offsets x [list $layer $centre_x]
        }
        if {[$layer getDirection] eq "HORIZONTAL" && ![dict exists $offsets y]} {
          dict set offsets y [list $layer $centre_y]
        }
      }
    }
  }
  return $offsets
}

# Shift of a coordinate by whole steps, the fewest, that puts a pin on its layer's tracks
proc track_shift {block axis coordinate offset layer step low high} {
  set grid [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  foreach k {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set moved [expr {$coordinate + $k * $step}]
    if {$moved < $low || $moved > $high} continue
    if {($moved + $offset - $origin) % $pitch == 0} {
      return [expr {$k * $step}]
    }
  }
  error "floorplan: no shift puts [$layer getName] pins on their tracks"
}

foreach master [dict keys $macro_slots] {
  set slots [dict get $macro_slots $master]
  set master_db [[ord::get_db] findMaster $master]
  set width [expr {[$master_db getWidth] / double($dbu)}]
  set height [expr {[$master_db getHeight] / double($dbu)}]
  set insts [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]]
  if {[llength $insts] != [llength $slots]} {
    error "floorplan: [llength $insts] instances of $master for [llength $slots] slots"
  }
  foreach name $insts slot $slots {
    lassign $slot x_edge x_offset y_edge y_offset orient
    if {$orient in {R90 R270 MXR90 MYR90}} {
      lassign [list $height $width] width height
    }
    set x [expr {$x_edge eq "left" ? $core_x0 + $x_offset : $core_x1 - $x_offset - $width}]
    set y [expr {$y_edge eq "bottom" ? $core_y0 + $y_offset : $core_y1 - $y_offset - $height}]
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
    if {$y + $height > $core_y1 + 1e-6} {
      set y [expr {$y - $row_height}]
    }
    if {$y < $core_y0 - 1e-6} {
      set y [expr {$y + $row_height}]
    }

    # Move by whole sites and rows until the pins lie on the routing tracks, or the
    # router finds no way into them
    set offsets [pin_offsets $master_db $orient]
    foreach axis {x y} {
      if {![dict exists $offsets $axis]} continue
      lassign [dict get $offsets $axis] layer offset
      if {$axis eq "x"} {
        set step [expr {round($site_width * $dbu)}]
        set shift [track_shift $block x [expr {round($x * $dbu)}] $offset $layer $step \
          [expr {round($core_x0 * $dbu)}] [expr {round(($core_x1 - $width) * $dbu)}]]
        set x [expr {$x + $shift / double($dbu)}]
      } else {
        set step [expr {round($row_height * $dbu)}]
        set shift [track_shift $block y [expr {round($y * $dbu)}] $offset $layer $step \
          [expr {round($core_y0 * $dbu)}] [expr {round(($core_y1 - $height) * $dbu)}]]
        set y [expr {$y + $shift / double($dbu)}]
      }
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    puts [format "macro %-50s %-4s at %8.3f %8.3f" $name $orient $x $y]
  }
}

# Placement regions for the units that the floorplan puts in one place
foreach region $place_regions {
  placement_group $block $region
}

# Taps, with rows cut back around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins at the places of the level's pin list, where it has one
# A hardened level keeps its pins where the parent was laid out against them, so that
# a change inside the level leaves its abstract's pins as they were.
if {[info exists pin_places_file]} {
  set placed 0
  set in [open $pin_places_file]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} {
      error "floorplan: unreadable line in $pin_places_file: $line"
    }
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "floorplan: $name on $layer_name in $pin_places_file is no port or layer of $design"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $in
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports have no place in $pin_places_file: [lrange $unplaced 0 4]"
  }
  puts "pins: $placed from $pin_places_file"
}

# Pin groups onto their edges
if {![info exists pin_places_file]} {
foreach group $pin_groups {
  lassign $group patterns direction edge begin end
  set ports [get_ports $patterns]
  if {$direction ne "any"} {
    set ports [get_ports -filter "direction == $direction" $patterns]
  }
  if {![llength $ports]} {
    error "floorplan: pin group $patterns matches no port"
  }
  set names [lmap port $ports { get_full_name $port }]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end]
  puts [format "pins: %4d from %s on %s, %.1f to %.1f um" [llength $names] [lindex $names 0] $edge $begin $end]
}

# Clock pin at its fixed place
lassign $clock_pin clock_name clock_edge clock_x clock_layer
set clock_y [expr {$clock_edge eq "bottom" ? 0 : $die_height}]
place_pin -pin_name $clock_name -layer $clock_layer -location [list $clock_x $clock_y] -force_to_die_boundary

# Ports that pass straight to a block's pin, in that pin's column
# Each such port stands on its edge exactly above or beside the block pin that its net
# reaches, so that the port, its buffer and the pin line up and the wire runs straight.
if {[info exists column_pins]} {
  foreach column $column_pins {
    lassign $column pattern edge layer
    set placed 0
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      set target ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set target $iterm
        }
      }
      if {$target eq ""} {
        error "floorplan: port [$bterm getName] meets no block pin"
      }
      set box [$target getBBox]
      if {$edge in {top bottom}} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$edge eq "top" ? $die_height : 0}]
      } else {
        set x [expr {$edge eq "right" ? $die_width : 0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -force_to_die_boundary
      incr placed
    }
    if {!$placed} {
      error "floorplan: column pins $pattern match no port"
    }
    puts [format "pins: %4d of %s in their block pins' columns on %s" $placed $pattern $edge]
  }
}

# Other pins, off the macros that reach an edge
set excludes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {max(0.0, [$box xMin] / double($dbu) - $pin_keepout_margin)}]
  set x1 [expr {min($die_width, [$box xMax] / double($dbu) + $pin_keepout_margin)}]
  set y0 [expr {[$box yMin] / double($dbu) - $pin_keepout_margin}]
  set y1 [expr {[$box yMax] / double($dbu) + $pin_keepout_margin}]
  if {$y1 >= $die_height - $core_margin} {
    lappend excludes -exclude [format "top:%.3f-%.3f" $x0 $x1]
  }
  if {$y0 <= $core_margin} {
    lappend excludes -exclude [format "bottom:%.3f-%.3f" $x0 $x1]
  }
}
place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical] {*}$excludes
}

# Scan flops
source flow/scan_swap.tcl

# Sizing from the netlist with its scan flops and taps
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$utilization_target ne ""} {
  set needed [expr {($cell_area * $cell_growth + $macro_area) / ($utilization_target / 100.0)}]
  set derived_height [expr {sqrt($needed / $aspect_target)}]
  set derived_width [expr {$needed / $derived_height}]
  puts [format "sizing: cells %.0f um2 (x %.2f for tree and repair), macros %.0f um2, at %d%%: %.1f x %.1f um, set %.1f x %.1f" \
    $cell_area $cell_growth $macro_area $utilization_target $derived_width $derived_height $die_width $die_height]
} else {
  puts [format "sizing: cells %.0f um2, macros %.0f um2, in %.1f x %.1f um" $cell_area $macro_area $die_width $die_height]
}

write_stage floorplan
