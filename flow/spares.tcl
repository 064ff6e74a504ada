# Spare cell clusters, placed and fixed ahead of global placement
#
# Each cluster holds the kit's spare mix (flow/asap7.cfg.tcl) in two adjacent rows
# near a centre that the level's settings give (spare_areas). Every input is tied low
# through the cluster's own tie cell, every output is left open, and each spare flop
# takes the level's clock, so that the tree gives it a leaf nearby and the sign-off
# times it; its data, scan input and scan enable are tied, so that no chain takes it.
# The gates and tie cells are kept from every repair by dont_touch here; the flops get
# it once the tree stands (flow/cts.tcl), since the tree builder stops at a dont_touch
# sink. Fixed, no legalizing moves them.
#
# Names: spare_CC_KIND_K for cluster CC, and spare_CC_tie with its net spare_CC_tie_lo.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster centres of the level: each area is a box in um with a count of columns and
# rows, whose cells' centres take a cluster each
proc spare_centres {areas} {
  set centres {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1 columns rows
    for {set r 0} {$r < $rows} {incr r} {
      for {set c 0} {$c < $columns} {incr c} {
        lappend centres [list [expr {$x0 + ($c + 0.5) * ($x1 - $x0) / $columns}] \
          [expr {$y0 + ($r + 0.5) * ($y1 - $y0) / $rows}]]
      }
    }
  }
  return $centres
}

# Rows of the core, as segments: y, x from, x to, orientation, site width
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set row_height_dbu [expr {round($row_height * $dbu)}]
set row_ys [lsort -integer -unique [lmap row $rows { lindex $row 0 }]]

# Room already taken: placed cells (taps and the column buffers' rows aside, none stand
# yet), and macros with their halo
set taken [dict create]
proc take {y x0 x1} {
  global taken
  dict lappend taken $y [list $x0 $x1]
}
set halo_dbu [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    continue
  }
  foreach y $row_ys {
    if {[$box yMin] < $y + $row_height_dbu && [$box yMax] > $y} {
      take $y [$box xMin] [$box xMax]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Whether a span of a row is free: inside one row segment, off the macros and their
# halos, and clear of the cells already there
proc span_free {y x0 x1} {
  global rows taken macro_boxes row_height_dbu
  set inside 0
  foreach row $rows {
    lassign $row row_y row_x0 row_x1
    if {$row_y == $y && $x0 >= $row_x0 && $x1 <= $row_x1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y < $by1 && $y + $row_height_dbu > $by0} {
      return 0
    }
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}
proc row_at {y} {
  global rows
  foreach row $rows {
    if {[lindex $row 0] == $y} {
      return $row
    }
  }
  return ""
}

# Cells of one cluster, split over its two rows: the tie cell, the flops and the clock
# gate in the first, the gates in the second
proc cluster_cells {index} {
  global spare_mix spare_tie_cell spare_clock_gate spare_gate_every
  set first [list [list tie $spare_tie_cell]]
  set second {}
  foreach {kind master count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      if {$kind eq "flop"} {
        lappend first [list ${kind}_$k $master]
      } else {
        lappend second [list ${kind}_$k $master]
      }
    }
  }
  if {$index % $spare_gate_every == 0} {
    lappend first [list gate_0 $spare_clock_gate]
  }
  return [list $first $second]
}

# Places for one row's cells from an x on, at the row's sites, stepping over what is
# taken; empty where the row has no room within the search
proc row_places {y x cells} {
  global db
  set row [row_at $y]
  if {$row eq ""} {
    return ""
  }
  lassign $row row_y row_x0 row_x1 orient site
  set x [expr {$row_x0 + round(double($x - $row_x0) / $site) * $site}]
  set places {}
  set limit [expr {$x + 40 * $site}]
  foreach cell $cells {
    set width [[$db findMaster [lindex $cell 1]] getWidth]
    while {![span_free $y $x [expr {$x + $width}]]} {
      incr x $site
      if {$x > $limit} {
        return ""
      }
    }
    lappend places [list $x $y $orient]
    incr x $width
  }
  return $places
}

# A cluster's places near its centre: the nearest pair of rows and start, in growing
# steps of rows and sites, whose cells all fit
proc cluster_places {centre_x centre_y cells} {
  global row_ys row_height_dbu db dbu
  lassign $cells first second
  set widths [lmap part $cells {
    set total 0
    foreach cell $part {
      incr total [[$db findMaster [lindex $cell 1]] getWidth]
    }
    set total
  }]
  set base [expr {int(floor(($centre_y - [lindex $row_ys 0]) / double($row_height_dbu)))}]
  for {set step 0} {$step < 60} {incr step} {
    foreach row_shift [expr {$step ? [list $step -$step] : 0}] {
      set r [expr {$base + $row_shift}]
      if {$r < 0 || $r + 1 >= [llength $row_ys]} continue
      foreach x_shift {0 -2 2 -4 4 -6 6 -8 8} {
        set x_shift [expr {round($x_shift * $dbu)}]
        set places {}
        foreach part $cells width $widths offset {0 1} {
          set x [expr {round($centre_x - $width / 2.0) + $x_shift}]
          set got [row_places [lindex $row_ys [expr {$r + $offset}]] $x $part]
          if {$got eq ""} {
            set places ""
            break
          }
          lappend places $got
        }
        if {$places ne ""} {
          return $places
        }
      }
    }
  }
  return ""
}

# Build the clusters
set tie_master [$db findMaster $spare_tie_cell]
set clock_net [[$block findBTerm $spare_clock_port] getNet]
if {$clock_net eq "NULL"} {
  error "spares: the clock port $spare_clock_port has no net"
}
set clusters 0
set counts [dict create]
set spare_area 0.0
foreach centre [spare_centres $spare_areas] {
  lassign $centre cx cy
  set cells [cluster_cells $clusters]
  set places [cluster_places [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}] $cells]
  if {$places eq ""} {
    error [format "spares: no room for cluster %d near %.1f %.1f um" $clusters $cx $cy]
  }
  set prefix [format "spare_%02d" $clusters]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach part $cells part_places $places {
    foreach cell $part place $part_places {
      lassign $cell kind master_name
      lassign $place x y orient
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      take $y $x [expr {$x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$kind eq "tie"} {
            $iterm connect $tie_net
          }
          continue
        }
        if {[string match flop_* $kind] && [$mterm getName] eq $spare_flop_clock_pin} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      if {![string match flop_* $kind]} {
        $inst setDoNotTouch 1
      }
      dict incr counts [regsub {_[0-9]+$} $kind {}]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  $tie_net setDoNotTouch 1
  lassign [lindex $places 0 0] x y
  puts [format "spares: cluster %02d at %.2f %.2f um (centre %.1f %.1f)" $clusters \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cx $cy]
  incr clusters
}

set kinds {}
dict for {kind count} $counts {
  lappend kinds "$kind $count"
}
puts [format "spares: %d clusters, %d cells, %.1f um2; %s" $clusters \
  [tcl::mathop::+ {*}[dict values $counts]] $spare_area [join $kinds {, }]]
