# Hold buffer and SLVT shares of a routed level

source flow/asap7.cfg.tcl
source scripts/own_checks.tcl

run_check cell_shares {
  # Name the report: the slice's part starts it and the top's part is added to it
  set level [input_path LEVEL psb_slice]
  report_to [input_path REPORT build/own/cell_shares.txt] [expr {$level eq "psb_slice" ? "w" : "a"}]
  read_targets

  # Read the routed layout of the level
  if {$level eq "psb_slice"} {
    set def [input_path SLICE_DEF build/psb_slice/final/psb_slice.def]
    require_files $def
    set block [read_layout $def [settings_value flow/psb_slice.cfg.tcl level_macros]]
  } elseif {$level eq "psb_top"} {
    set def [input_path TOP_DEF build/psb_top/final/psb_top.def]
    set slice_lef [input_path SLICE_LEF build/psb_slice/abstract/psb_slice.lef]
    require_files $def $slice_lef
    set block [read_layout $def [settings_value flow/psb_top.cfg.tcl level_macros] [list $slice_lef]]
  } else {
    stop_check "no level named $level"
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  report_line "Cell shares of $level, from $def"

  # Count the cells of the level's own logic: neither macros, taps nor fill
  # Hold repair names each buffer that it adds hold and a number, inside the module
  # whose net it repairs, and the layout marks it as added by timing repair. Delay cells
  # serve only hold, so they count as hold buffers too.
  set cells 0
  set area 0.0
  set slvt 0
  set hold_buffers 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name eq $tap_cell || $name in $fill_cells} continue
    set size [cell_area $inst $dbu]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {([regexp {(^|/)hold[0-9]+$} [$inst getName]] && [$inst getSourceType] eq "TIMING") || [string match HB* $name]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $size}]
    }
  }
  if {!$cells} {
    stop_check "$def holds no cells"
  }

  # Judge the shares
  # A routed level without any recognised hold buffer is not judged, because the
  # repair's naming may have changed.
  if {!$hold_buffers} {
    stop_check "no hold buffer recognised among $cells cells"
  }
  set hold_share [expr {100.0 * $hold_area / $area}]
  result hold_buffers:$level [expr {$hold_share <= $hold_buffer_area_max_pct}] \
    [format "%d hold buffers, %.1f of %.1f um2 of cell area (%.2f%%), at most %.1f%%" \
      $hold_buffers $hold_area $area $hold_share $hold_buffer_area_max_pct]
  set slvt_share [expr {100.0 * $slvt / $cells}]
  result slvt:$level [expr {$slvt_share <= $slvt_cells_max_pct}] \
    [format "%d of %d cells SLVT (%.2f%%), at most %.1f%%" $slvt $cells $slvt_share $slvt_cells_max_pct]

  finish_check
}
