# Global placement and repair

set stage place
source flow/open.tcl
read_db $build_dir/pdn.odb
tool_settings
read_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

# Guides for global placement, with the scan flops in
set block [ord::get_db_block]
if {![info exists place_guides]} {
  set place_guides {}
}
foreach guide $place_guides {
  placement_group $block $guide
}

# Spare cell clusters, fixed before the logic is placed, where the level builds them
if {$spares_built} {
  source flow/spares.tcl
}

# First placement, for the chains
global_placement -density $place_density

# Scan chains, then the constraints again, since some name the chains' lockup latches
source flow/scan_stitch.tcl
global_connect
read_sdc constraints/$design.sdc

# Buffer each port that meets logic
# Ports that meet only registers, clock gates, buffers or a slice's pins keep their net:
# at the top a buffer on each consumer port would add about 950 cells to the north strip.
# The buffers are kept from the repairs, whose setup passes otherwise take them out.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
  set meets_logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(SDF|DFF|DLL|ICG|BUF|INV|TIE)} [$master getName]]} {
      set meets_logic 1
    }
  }
  if {!$meets_logic} continue
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$buffered"]
  set inner [odb::dbNet_create $block "port_net_$buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffered
}
puts "place: $buffered ports that meet logic buffered"

# Buffer each port that stands in a block pin's column, in that column
# The buffers go in the rows of the band nearest the port that have room, and are fixed
# there through global placement, so that port, buffer and block pin stay in one line.
if {[info exists column_pins]} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $column_buffer_band band_low band_high
  set band_rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y >= round($band_low * $dbu) && $row_y <= round($band_high * $dbu)} {
      lappend band_rows [list $row_y $row_x [[$row getSite] getWidth] [$row getOrient]]
    }
  }
  if {![llength $band_rows]} {
    error "place: no row in the column buffers' band $column_buffer_band"
  }
  set band_rows [lsort -integer -decreasing -index 0 $band_rows]
  set row_height_dbu [expr {round($row_height * $dbu)}]

  # Take the room that placed cells already hold in those rows
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} && ![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach band_row $band_rows {
      set row_y [lindex $band_row 0]
      if {[$box yMin] < $row_y + $row_height_dbu && [$box yMax] > $row_y} {
        dict lappend taken $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }
  proc room_free {taken row_y x0 x1} {
    if {![dict exists $taken $row_y]} {
      return 1
    }
    foreach span [dict get $taken $row_y] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return 0
      }
    }
    return 1
  }

  set width [$buffer_master getWidth]
  set column_buffered 0
  foreach column $column_pins {
    set pattern [lindex $column 0]
    set ports [lsort -real -index 1 [lmap port [get_ports $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      set box [$bterm getBBox]
      list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]
    }]]
    foreach entry $ports {
      lassign $entry bterm port_x
      set net [$bterm getNet]
      set meets_block 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set meets_block 1
        }
      }
      if {!$meets_block} continue
      set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$buffered"]
      set inner [odb::dbNet_create $block "port_net_$buffered"]
      if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
          $iterm disconnect
          $iterm connect $inner
        }
      } else {
        $bterm disconnect
        $bterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner

      # Nearest free place in the column, rows from the port inwards, then sideways
      set spot ""
      foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16} {
        foreach band_row $band_rows {
          lassign $band_row row_y row_x site_width row_orient
          set x [expr {$row_x + round(($port_x - $width / 2 - $row_x) / double($site_width) + $shift) * $site_width}]
          if {[room_free $taken $row_y $x [expr {$x + $width}]]} {
            set spot [list $x $row_y $row_orient]
            break
          }
        }
        if {$spot ne ""} break
      }
      if {$spot eq ""} {
        error "place: no room for the buffer of port [$bterm getName] in its column"
      }
      lassign $spot x y orient
      dict lappend taken $y [list $x [expr {$x + $width}]]
      $buffer setOrient $orient
      $buffer setLocation $x $y
      $buffer setPlacementStatus FIRM
      $buffer setDoNotTouch 1
      incr buffered
      incr column_buffered
    }
  }
  puts "place: $column_buffered ports buffered in their columns"
}

# Room beside the cells of crowded units
foreach padding $place_padding {
  lassign $padding pattern sites
  set padded [lmap inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    $inst getName
  }]
  if {![llength $padded]} {
    error "place: padding pattern $pattern matches no instance"
  }
  set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
  puts "place: [llength $padded] instances of $pattern padded by $sites sites"
}

# Timing-driven placement with the chains in
global_placement -timing_driven -density $place_density {*}$place_options

# Release the guides, so that legalizing moves every cell only a little
foreach guide $place_guides {
  set name [lindex $guide 0]
  set group [$block findGroup $name]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy [$block findRegion $name]
}

# Let legalizing and the repairs move the column buffers a little
# Fixed, a column buffer that the legalizer's pass over port buffers moved was left
# off its row.
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Legal sites and supplies
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Units held to a region of the floorplan, where the level names them
# The stage stops where more than the allowed share of a unit's registers and clock
# gates stand outside its box.
if {[info exists place_zone_checks]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach zone $place_zone_checks {
    lassign $zone name pattern x0 y0 x1 y1 share_max
    set members 0
    set outside {}
    foreach inst [$block getInsts] {
      if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
      if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
      incr members
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        lappend outside [format "%s at %.1f %.1f" [$inst getName] $x $y]
      }
    }
    if {!$members} {
      error "place: the region check $name matches no register"
    }
    set share [expr {100.0 * [llength $outside] / $members}]
    puts [format "place: %s, %d of %d registers and clock gates outside %.1f %.1f %.1f %.1f um (%.2f%%, at most %.1f%%)" \
      $name [llength $outside] $members $x0 $y0 $x1 $y1 $share $share_max]
    foreach line [lrange $outside 0 9] {
      puts "place:   $line"
    }
    if {$share > $share_max} {
      error "place: $name stands outside its region"
    }
  }
}

# Timing at SS
set timing_report $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.rpt

# Cells by kind and flavour
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 latches 0 gates 0 buffers 0 taps 0 macros 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match SDF* $name]} {
    dict incr counts flops
  } elseif {[string match DLL* $name]} {
    dict incr counts latches
  } elseif {[string match ICG* $name]} {
    dict incr counts gates
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]
set summary [open $build_dir/reports/place_cells.rpt w]
foreach line [list \
  [format "cells             %7d" [dict get $counts cells]] \
  [format "  scan flops      %7d" [dict get $counts flops]] \
  [format "  lockup latches  %7d" [dict get $counts latches]] \
  [format "  clock gates     %7d" [dict get $counts gates]] \
  [format "  buffers         %7d" [dict get $counts buffers]] \
  [format "  SLVT            %7d (%.1f%%)" [dict get $counts slvt] $slvt_share] \
  [format "taps              %7d" [dict get $counts taps]] \
  [format "macros            %7d" [dict get $counts macros]] \
  [format "cell area         %9.1f um2" $cell_area] \
  [format "macro area        %9.1f um2" $macro_area] \
  [format "core area         %9.1f um2" $core_area] \
  [format "utilization       %9.1f %%" $utilization] \
  [format "worst setup slack %9.1f ps" [sta::worst_slack -max]] \
  [format "worst hold slack  %9.1f ps" [sta::worst_slack -min]]] {
  puts $line
  puts $summary $line
}
close $summary

# Stop on a gap in the constraints or an open supply pin
set setup_report $build_dir/reports/place_setup.rpt
check_setup -verbose > $setup_report
set report [open $setup_report]
set gaps [regexp -all -line {^Warning} [read $report]]
close $report
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts "flow checks: $gaps constraint warnings, [llength $open_supplies] open supply pins"
if {$gaps || [llength $open_supplies]} {
  error "place: $gaps constraint gaps (see $setup_report), open supply pins [lrange $open_supplies 0 5]"
}

# Checkpoint, layout for the sign-off's early check, and netlist
write_stage place
write_def $build_dir/$design.placed.def
write_verilog -remove_cells [list $tap_cell] $build_dir/$design.placed.v
