# Partition utilization and channel widths of the routed levels

source flow/asap7.cfg.tcl
source scripts/own_checks.tcl

run_check floorplan_figures {
  # Name the report: the slice's part starts it and the top's part is added to it
  set level [input_path LEVEL psb_slice]
  report_to [input_path REPORT build/own/floorplan_figures.txt] [expr {$level eq "psb_slice" ? "w" : "a"}]
  read_targets

  # Measure the routed slice's utilization: cells, taps and macros over the core, fill aside
  if {$level eq "psb_slice"} {
    set def [input_path SLICE_DEF build/psb_slice/final/psb_slice.def]
    require_files $def
    set block [read_layout $def [settings_value flow/psb_slice.cfg.tcl level_macros]]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    report_line "Floorplan figures of psb_slice, from $def"
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
    set used 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $fill_cells} continue
      set used [expr {$used + [cell_area $inst $dbu]}]
    }
    set utilization [expr {100.0 * $used / $core_area}]
    result utilization:psb_slice [expr {abs($utilization - $partition_utilization_pct) <= $partition_utilization_tolerance_pct}] \
      [format "%.1f of %.1f um2 of core (%.2f%%), specified %.0f%% within %.1f points" \
        $used $core_area $utilization $partition_utilization_pct $partition_utilization_tolerance_pct]

  # Measure the channels between neighbouring slices of the routed top, west to east
  } elseif {$level eq "psb_top"} {
    set def [input_path TOP_DEF build/psb_top/final/psb_top.def]
    set slice_lef [input_path SLICE_LEF build/psb_slice/abstract/psb_slice.lef]
    require_files $def $slice_lef
    set block [read_layout $def [settings_value flow/psb_top.cfg.tcl level_macros] [list $slice_lef]]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    report_line "Floorplan figures of psb_top, from $def"
    set slices {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "psb_slice"} {
        lappend slices $inst
      }
    }
    if {[llength $slices] != 4} {
      stop_check "[llength $slices] slices in the top, not 4"
    }
    set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
    foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
      set width [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
      result channel:[$west getName]:[$east getName] [expr {$width >= 0 && $width <= $channel_width_max_um}] \
        [format "%.2f um wide, at most %.1f um" $width $channel_width_max_um]
    }
  } else {
    stop_check "no level named $level"
  }

  finish_check
}
