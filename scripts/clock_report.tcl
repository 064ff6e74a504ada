# Clock report of the slice and of the flat top

source flow/asap7.cfg.tcl
source scripts/own_checks.tcl

run_check clock_report {
  # Name the report: the slice's part starts it and the top's part is added to it
  set level [input_path LEVEL psb_slice]
  report_to [input_path REPORT build/own/clock_report.txt] [expr {$level eq "psb_slice" ? "w" : "a"}]
  read_targets
  set slice_settings [input_path SETTINGS flow/psb_slice.cfg.tcl]
  set slice_netlist [input_path SLICE_NETLIST build/psb_slice/final/psb_slice.v]
  set slice_spef [input_path SLICE_SPEF build/psb_slice/final/psb_slice.spef]
  set top_netlist [input_path TOP_NETLIST build/psb_top/final/psb_top.v]
  set top_spef [input_path TOP_SPEF build/psb_top/final/psb_top.spef]
  set stated [settings_value $slice_settings clock_insertion_stated]
  set slice_macros [settings_value $slice_settings level_macros]

  # Read the netlists at SS
  if {$level eq "psb_slice"} {
    require_files $slice_netlist $slice_spef
    set macros $slice_macros
    read_corner_libs SS $macros
    read_verilog $slice_netlist
    link_design psb_slice
  } elseif {$level eq "psb_top"} {
    require_files $slice_netlist $slice_spef $top_netlist $top_spef
    set macros [concat $slice_macros [settings_value flow/psb_top.cfg.tcl level_macros]]
    read_corner_libs SS $macros
    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design psb_top
  } else {
    stop_check "no level named $level"
  }
  report_line "Clock report of $level at SS, from [expr {$level eq "psb_top" ? $top_netlist : $slice_netlist}]"

  # Read the constraints and the extracted parasitics, each slice's by its instance
  set ::clock_tree_built 1
  set sdc_mode func
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
  if {$level eq "psb_slice"} {
    read_spef $slice_spef
    set slices {}
  } else {
    read_spef $top_spef
    set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == psb_slice" *] { get_full_name $cell }]]
    if {[llength $slices] != 4} {
      stop_check "[llength $slices] slice instances in the top, not 4"
    }
    foreach slice $slices {
      read_spef -path $slice $slice_spef
    }
  }

  # Require parasitics on every clock net
  # A data net without them changes no clock arrival, so it is only named here and left
  # to the flat timing, which fails on it.
  set missing [unannotated_loads]
  set clock_missing [lmap name $missing { expr {[llength [get_pins -quiet $name]] && [sta::is_clock [get_pins $name]] ? $name : [continue]} }]
  if {[llength $clock_missing]} {
    stop_check "[llength $clock_missing] loaded clock nets have no parasitics[examples $clock_missing]"
  }
  if {[llength $missing]} {
    report_line "note: [llength $missing] loaded data nets have no parasitics[examples $missing]"
  }

  # Collect the sinks: the rising-edge flops and the SRAM clock pins of core_clk
  # Clock gates pass the clock on, so they are no sinks. A macro counts with each of its
  # clock pins, which the register search does not all return.
  proc arrivals {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      return {}
    }
    return [list $early $late]
  }
  set sinks [dict create]
  set flop_count 0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macros} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set times [arrivals $pin]
    if {![llength $times]} {
      stop_check "no clock arrival at [get_full_name $pin]"
    }
    dict set sinks [get_full_name $pin] $times
    incr flop_count
  }
  set unclocked {}
  set sram_count 0
  foreach macro $macros {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni $sram_clock_pins} continue
        incr sram_count
        set times [arrivals $pin]
        if {[llength $times]} {
          dict set sinks [get_full_name $pin] $times
        } else {
          lappend unclocked [get_full_name $pin]
        }
      }
    }
  }
  report_line "sinks: $flop_count flop clock pins, $sram_count SRAM clock pins"
  result sinks:srams [expr {$sram_count > 0 && ![llength $unclocked]}] \
    "[expr {$sram_count - [llength $unclocked]}] of $sram_count SRAM clock pins clocked by core_clk[examples $unclocked]"

  # Figures of a group of sinks from a clock pin
  # Each sink counts midway between its early and late arrival, as the sign-off counts
  # the mean arrival. The latest arrival is given beside it.
  proc insertion {sinks prefix origin} {
    set values {}
    set latest 0.0
    dict for {name times} $sinks {
      if {![string match $prefix* $name]} continue
      lassign $times early late
      lappend values [expr {($early + $late) / 2.0 - $origin}]
      set latest [expr {max($latest, $late - $origin)}]
    }
    if {![llength $values]} {
      stop_check "no sinks under $prefix"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $latest]
  }
  proc pin_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }

  # Time the slice alone from its core_clk pin
  # The driving cell that the slice's constraints put on core_clk adds about 20 ps here
  # that a placed slice, driven by the top's tree, does not see.
  if {$level eq "psb_slice"} {
    lassign [insertion $sinks "" [pin_arrival [get_ports core_clk]]] count mean least most latest
    report_line [format "slice insertion from core_clk: mean %.1f ps, min %.1f ps, max %.1f ps, latest %.1f ps, %d sinks" \
      $mean $least $most $latest $count]
    result slice:stated [expr {abs($mean - $stated) <= $slice_insertion_tolerance_ps}] \
      [format "mean %.1f ps against the stated %.1f ps, within %.1f ps allowed" $mean $stated $slice_insertion_tolerance_ps]
  }

  # Time each placed slice from its own clock pin
  # The timer gives a block's clock pin the arrival of the top's net that reaches it, so
  # the wire on both sides of the pin counts to the slice.
  foreach slice $slices {
    set origin [pin_arrival [get_pins $slice/core_clk]]
    lassign [insertion $sinks $slice/ $origin] count mean least most latest
    report_line [format "%s: clock pin at %.1f ps, insertion mean %.1f ps, min %.1f ps, max %.1f ps, %d sinks" \
      $slice $origin $mean $least $most $count]
    result context:$slice [expr {abs($mean - $stated) <= $slice_insertion_tolerance_ps}] \
      [format "mean %.1f ps against the stated %.1f ps, within %.1f ps allowed" $mean $stated $slice_insertion_tolerance_ps]
  }

  # Measure flat insertion and skew across both levels
  if {$level eq "psb_top"} {
    set origin [pin_arrival [get_ports core_clk]]
    set own [dict filter $sinks script {name times} {
      expr {![llength [lmap slice $slices { expr {[string match $slice/* $name] ? 1 : [continue]} }]]}
    }]
    lassign [insertion $own "" $origin] count mean least most latest
    report_line [format "top's own sinks: insertion mean %.1f ps, min %.1f ps, max %.1f ps, %d sinks" $mean $least $most $count]
    lassign [insertion $sinks "" $origin] count mean least most latest
    report_line [format "flat: insertion mean %.1f ps, min %.1f ps, max %.1f ps, %d sinks" $mean $least $most $count]
    # The cap is held against the late arrival, derate included, which is the stricter.
    result flat:insertion [expr {$latest <= $flat_insertion_max_ps}] \
      [format "latest arrival %.1f ps, at most %.1f ps" $latest $flat_insertion_max_ps]
    result flat:skew [expr {$most - $least <= $flat_skew_max_ps}] \
      [format "%.1f ps between the earliest and latest sink, at most %.1f ps" [expr {$most - $least}] $flat_skew_max_ps]
  }

  finish_check
}
