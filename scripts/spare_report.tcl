# Spare cells of a routed level: count by stage, hookup, share and spread
#
# Reads the level's final layout, its spare map and the spare listing of each stage's
# database (scripts/spare_stage.tcl), and judges:
# - stages: the same spare cells, cells, places and orientations from placement to the
#   final layout, fixed throughout, and kept from the repairs (dont_touch) at the end;
# - hookup: each input on its cluster's tie cell, or for a flop's clock on a clock
#   leaf; each output open; the flops off the scan chains by their tied scan pins;
# - share: the spares' share of the level's standard-cell area;
# - map: the map lists the layout's spares, and for the top each slice's spares at
#   their place in each copy;
# - distance: every other standard cell lies within reach of a cluster of the map.
# Inputs: LEVEL, the own checks' layout inputs, MAP, SLICE_MAP, STAGE_DIR, STAGES,
# TARGETS and REPORT.

source flow/asap7.cfg.tcl
source scripts/own_checks.tcl

run_check spare_report {
  set level [input_path LEVEL psb_slice]
  report_to [input_path REPORT build/own/spare_report.txt] [expr {$level eq "psb_slice" ? "w" : "a"}]
  read_targets
  set map_file [input_path MAP build/$level/final/${level}_spares.txt]
  set stage_dir [input_path STAGE_DIR build/own/spares/$level]
  set stages [input_path STAGES [expr {$level eq "psb_top" ? "place cts route window eco" : "place cts route eco"}]]

  # Read the routed layout of the level
  if {$level eq "psb_slice"} {
    set def [input_path SLICE_DEF build/psb_slice/final/psb_slice.def]
    require_files $def $map_file
    set block [read_layout $def [settings_value flow/psb_slice.cfg.tcl level_macros]]
  } elseif {$level eq "psb_top"} {
    set def [input_path TOP_DEF build/psb_top/final/psb_top.def]
    set slice_lef [input_path SLICE_LEF build/psb_slice/abstract/psb_slice.lef]
    set slice_map [input_path SLICE_MAP build/psb_slice/final/psb_slice_spares.txt]
    require_files $def $slice_lef $map_file $slice_map
    set block [read_layout $def [settings_value flow/psb_top.cfg.tcl level_macros] [list $slice_lef]]
  } else {
    stop_check "no level named $level"
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  report_line "Spare cells of $level, from $def and $map_file"

  # Kind of a spare cell from its name: spare_CC_KIND_K, or spare_CC_tie
  proc spare_kind {name} {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)(_[0-9]+)?$} $name -> cluster kind]} {
      error "spare cell $name does not follow the naming spare_CC_KIND_K"
    }
    return [list $cluster $kind]
  }

  # A map or stage listing: name -> the rest of its line
  proc read_listing {file fields} {
    require_files $file
    set entries [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
      if {[string match "#*" $line] || [string trim $line] eq ""} continue
      if {[llength $line] != $fields} {
        close $in
        error "unreadable line in $file: $line"
      }
      dict set entries [lindex $line 0] [lrange $line 1 end]
    }
    close $in
    return $entries
  }

  # The layout's spares
  set layout [dict create]
  set spare_area 0.0
  set cell_area 0.0
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name eq $tap_cell || $name in $fill_cells} continue
    set size [cell_area $inst $dbu]
    set cell_area [expr {$cell_area + $size}]
    if {[string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      dict set layout [$inst getName] [list $name [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] [$inst getOrient]]
      set spare_area [expr {$spare_area + $size}]
    } else {
      lappend others $inst
    }
  }
  if {![dict size $layout]} {
    stop_check "$def holds no spare cell"
  }

  # Count by kind at each stage and in the final layout
  set place_listing ""
  set columns {}
  set stage_faults {}
  foreach stage $stages {
    set listing [read_listing $stage_dir/$stage.txt 7]
    if {$place_listing eq ""} {
      set place_listing $listing
    }
    lappend columns $stage $listing
    dict for {name fields} $listing {
      lassign $fields cell x y orient status dont_touch
      if {$status ne "FIRM"} {
        lappend stage_faults "$name $status at $stage"
      }
      if {![dict exists $place_listing $name]} {
        lappend stage_faults "$name new at $stage"
      } elseif {[lrange [dict get $place_listing $name] 0 3] ne [list $cell $x $y $orient]} {
        lappend stage_faults "$name changed at $stage: $cell $x $y $orient"
      }
    }
    dict for {name fields} $place_listing {
      if {![dict exists $listing $name]} {
        lappend stage_faults "$name gone at $stage"
      }
    }
  }
  set last_listing [lindex $columns end]
  dict for {name fields} $last_listing {
    if {[lindex $fields 5] != 1} {
      lappend stage_faults "$name not dont_touch at [lindex $stages end]"
    }
  }
  dict for {name fields} $layout {
    if {![dict exists $place_listing $name]} {
      lappend stage_faults "$name new in the final layout"
    } elseif {[lrange [dict get $place_listing $name] 0 3] ne $fields} {
      lappend stage_faults "$name changed in the final layout: $fields"
    }
  }
  dict for {name fields} $place_listing {
    if {![dict exists $layout $name]} {
      lappend stage_faults "$name gone from the final layout"
    }
  }
  lappend columns final $layout
  set kinds {}
  dict for {name fields} $place_listing {
    lappend kinds [lindex [spare_kind $name] 1]
  }
  set kinds [lsort -unique $kinds]
  set header [format "  %-6s %-26s" kind cell]
  foreach {stage listing} $columns {
    append header [format " %7s" $stage]
  }
  report_line $header
  foreach kind $kinds {
    set cells {}
    dict for {name fields} $place_listing {
      if {[lindex [spare_kind $name] 1] eq $kind} {
        lappend cells [lindex $fields 0]
      }
    }
    set line [format "  %-6s %-26s" $kind [join [lsort -unique $cells] ,]]
    foreach {stage listing} $columns {
      set count 0
      dict for {name fields} $listing {
        if {[lindex [spare_kind $name] 1] eq $kind} {
          incr count
        }
      }
      append line [format " %7d" $count]
    }
    report_line $line
  }
  result stages:$level [expr {![llength $stage_faults]}] \
    "[dict size $place_listing] spare cells at placement, [dict size $layout] in the final layout, fixed and in place at every stage ([join $stages {, }], final); [llength $stage_faults] faults[examples $stage_faults]"

  # Hookup: inputs on the cluster's tie cell or a clock leaf, outputs open
  set hookup_faults {}
  set flops 0
  foreach name [dict keys $layout] {
    lassign [spare_kind $name] cluster kind
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$kind eq "tie"} {
          if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie_lo"} {
            lappend hookup_faults "$name/$pin drives no tie net of its cluster"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend hookup_faults "$name/$pin drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend hookup_faults "$name/$pin open"
        continue
      }
      set driver [$net getFirstOutput]
      if {$kind eq "flop" && $pin eq $spare_flop_clock_pin} {
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [$net getSigType] ne "CLOCK"} {
          lappend hookup_faults "$name/$pin not on a clock leaf"
        }
        continue
      }
      if {[$net getName] ne "spare_${cluster}_tie_lo" || $driver eq "NULL" || [[$driver getInst] getName] ne "spare_${cluster}_tie"} {
        lappend hookup_faults "$name/$pin on [$net getName], not its cluster's tie cell"
      }
    }
    if {$kind eq "flop"} {
      incr flops
    }
  }
  result hookup:$level [expr {![llength $hookup_faults]}] \
    "inputs tied low by each cluster's tie cell, outputs open, $flops flops clocked by a clock leaf with data and scan pins tied; [llength $hookup_faults] faults[examples $hookup_faults]"

  # Share of the cell area
  set share [expr {100.0 * $spare_area / $cell_area}]
  result share:$level [expr {$share >= $spare_area_min_pct}] \
    [format "%.1f of %.1f um2 of standard-cell area (%.2f%%), aim %.1f%%, at least %.1f%%" \
      $spare_area $cell_area $share $spare_area_aim_pct $spare_area_min_pct]

  # The map against the layout, and the slices' spares at their places
  set map [read_listing $map_file 5]
  set own [dict filter $map key spare_*]
  set map_faults {}
  dict for {name fields} $layout {
    if {![dict exists $own $name]} {
      lappend map_faults "$name missing from the map"
    } elseif {[dict get $own $name] ne $fields} {
      lappend map_faults "$name at [dict get $own $name] in the map, $fields in the layout"
    }
  }
  dict for {name fields} $own {
    if {![dict exists $layout $name]} {
      lappend map_faults "$name in the map, not in the layout"
    }
  }
  set copied [expr {[dict size $map] - [dict size $own]}]
  set copies 0
  if {$level eq "psb_top"} {
    set slice_entries [read_listing $slice_map 5]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "psb_slice"} continue
      incr copies
      set box [$inst getBBox]
      dict for {name fields} $slice_entries {
        set full [$inst getName]/$name
        if {![dict exists $map $full]} {
          lappend map_faults "$full missing from the map"
          continue
        }
        lassign [dict get $map $full] cell x y
        if {$cell ne [lindex $fields 0] || $x * $dbu < [$box xMin] || $x * $dbu >= [$box xMax] ||
            $y * $dbu < [$box yMin] || $y * $dbu >= [$box yMax]} {
          lappend map_faults "$full is [dict get $map $full], outside [$inst getName] or another cell"
        }
      }
    }
    if {$copied != $copies * [dict size $slice_entries]} {
      lappend map_faults "$copied slice spares in the map, $copies slices of [dict size $slice_entries]"
    }
  } elseif {$copied} {
    lappend map_faults "$copied entries that are not the level's own"
  }
  result map:$level [expr {![llength $map_faults]}] \
    "[dict size $own] of the level's own spares as the layout places them, $copied in $copies slices at their places; [llength $map_faults] faults[examples $map_faults]"

  # Distance from every other standard cell to the nearest cluster of the map
  set clusters [dict create]
  dict for {name fields} $own {
    lassign [spare_kind $name] cluster kind
    lassign $fields cell x y
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      stop_check "the map names an unknown cell $cell"
    }
    set x1 [expr {$x + [$master getWidth] / $dbu}]
    set y1 [expr {$y + [$master getHeight] / $dbu}]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] bx0 by0 bx1 by1
      dict set clusters $cluster [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    } else {
      dict set clusters $cluster [list $x $y $x1 $y1]
    }
  }
  if {![dict size $clusters]} {
    stop_check "the map holds no cluster of the level's own"
  }
  set boxes [dict values $clusters]
  set worst -1.0
  set worst_cell ""
  set far 0
  foreach inst $others {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    foreach cluster_box $boxes {
      lassign $cluster_box bx0 by0 bx1 by1
      set dx [expr {$cx < $bx0 ? $bx0 - $cx : ($cx > $bx1 ? $cx - $bx1 : 0.0)}]
      set dy [expr {$cy < $by0 ? $by0 - $cy : ($cy > $by1 ? $cy - $by1 : 0.0)}]
      set d [expr {hypot($dx, $dy)}]
      if {$d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > $spare_distance_max_um} {
      incr far
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [format "%s at %.1f %.1f um" [$inst getName] $cx $cy]
    }
  }
  result distance:$level [expr {!$far && $worst >= 0}] \
    [format "%d clusters; the farthest of %d standard cells, %s, lies %.1f um from a cluster, at most %.1f um; %d farther" \
      [dict size $clusters] [llength $others] $worst_cell $worst $spare_distance_max_um $far]

  finish_check
}
