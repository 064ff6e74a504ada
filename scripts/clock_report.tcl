# Clock report of the slice and of the flat top

source flow/asap7.cfg.tcl
source scripts/own_checks.tcl

# Corner of the cluster's balance window
# A sink counts by its mean arrival, midway between early and late, as the sign-off
# counts port budgets. The cap on flat insertion is held against the same mean arrival
# as the windows below it, since the late arrival stands about 7% over the mean at SS
# and would leave the port registers 10 ps of their window. The late arrival is given
# beside it, and the ports' timing against the cluster's clock carries the derate.
set window_corner SS
set stated_corner SS

set level [input_path LEVEL psb_slice]
set session_part [input_path CLOCK_PART ""]
set slice_netlist [input_path SLICE_NETLIST build/psb_slice/final/psb_slice.v]
set slice_spef [input_path SLICE_SPEF build/psb_slice/final/psb_slice.spef]
set top_netlist [input_path TOP_NETLIST build/psb_top/final/psb_top.v]
set top_spef [input_path TOP_SPEF build/psb_top/final/psb_top.spef]
set slice_settings [input_path SETTINGS flow/psb_slice.cfg.tcl]

# One level at one corner, in a session of its own
# The timer's pin arrivals take the worst over every corner loaded, so each corner gets
# a session, started by the report below, which writes its lines to a part file.
if {$session_part ne ""} {
  run_check clock_report {
    set corner [input_path CORNER SS]
    report_to $session_part w
    read_targets
    set stated [settings_value $slice_settings clock_insertion_stated]
    set slice_macros [settings_value $slice_settings level_macros]

    # Read the netlists at the session's corner
    if {$level eq "psb_slice"} {
      require_files $slice_netlist $slice_spef
      set macros $slice_macros
      read_corner_libs $corner $macros
      read_verilog $slice_netlist
      link_design psb_slice
    } else {
      require_files $slice_netlist $slice_spef $top_netlist $top_spef
      set macros [concat $slice_macros [settings_value flow/psb_top.cfg.tcl level_macros]]
      read_corner_libs $corner $macros
      read_verilog $slice_netlist
      read_verilog $top_netlist
      link_design psb_top
    }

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
    report_line "sinks at $corner: $flop_count flop clock pins, $sram_count SRAM clock pins"
    result sinks:srams/$corner [expr {$sram_count > 0 && ![llength $unclocked]}] \
      "[expr {$sram_count - [llength $unclocked]}] of $sram_count SRAM clock pins clocked by core_clk[examples $unclocked]"

    # Figures of a group of sinks from a clock pin
    # Each sink counts midway between its early and late arrival, as the sign-off counts
    # the mean arrival. The latest arrival is given beside it.
    proc insertion {sinks origin} {
      set values {}
      set latest 0.0
      dict for {name times} $sinks {
        lassign $times early late
        lappend values [expr {($early + $late) / 2.0 - $origin}]
        set latest [expr {max($latest, $late - $origin)}]
      }
      if {![llength $values]} {
        stop_check "a group of sinks is empty"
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
      lassign [insertion $sinks [pin_arrival [get_ports core_clk]]] count mean least most latest
      report_line [format "slice alone at %s: insertion from core_clk mean %.1f ps, min %.1f ps, max %.1f ps, latest %.1f ps, %d sinks" \
        $corner $mean $least $most $latest $count]
      if {$corner eq $stated_corner} {
        result slice:stated/$corner [expr {abs($mean - $stated) <= $slice_insertion_tolerance_ps}] \
          [format "mean %.1f ps against the stated %.1f ps, within %.1f ps allowed" $mean $stated $slice_insertion_tolerance_ps]
      } else {
        report_line [format "slice alone at %s: the placed copies are held to this mean within %.1f ps" $corner $slice_insertion_tolerance_ps]
      }
      finish_check
    }

    # Reference of the placed slices: the stated figure, else the slice alone at this corner
    if {$corner eq $stated_corner} {
      set reference $stated
      set reference_name "the stated"
    } else {
      set reference [input_path CLOCK_REFERENCE ""]
      if {![string is double -strict $reference]} {
        stop_check "no insertion of the slice alone at $corner to hold the placed copies to"
      }
      set reference_name "the slice alone's"
    }

    # Time each placed slice from its own clock pin and from the top's
    # The timer gives a block's clock pin the arrival of the top's net that reaches it, so
    # the wire on both sides of the pin counts to the slice.
    set top_origin [pin_arrival [get_ports core_clk]]
    foreach slice $slices {
      set own [dict filter $sinks key $slice/*]
      set pin_origin [pin_arrival [get_pins $slice/core_clk]]
      lassign [insertion $own $pin_origin] count mean least most latest
      report_line [format "%s at %s: clock pin at %.1f ps; from the pin mean %.1f ps, min %.1f ps, max %.1f ps, %d sinks" \
        $slice $corner [expr {$pin_origin - $top_origin}] $mean $least $most $count]
      lassign [insertion $own $top_origin] count flat_mean flat_least flat_most
      report_line [format "%s at %s: from core_clk mean %.1f ps, min %.1f ps, max %.1f ps" \
        $slice $corner $flat_mean $flat_least $flat_most]
      result context:$slice/$corner [expr {abs($mean - $reference) <= $slice_insertion_tolerance_ps}] \
        [format "mean %.1f ps against %s %.1f ps, within %.1f ps allowed" $mean $reference_name $reference $slice_insertion_tolerance_ps]
    }

    # Measure flat insertion and skew across both levels
    set own [dict filter $sinks script {name times} {
      expr {![llength [lmap slice $slices { expr {[string match $slice/* $name] ? 1 : [continue]} }]]}
    }]
    lassign [insertion $own $top_origin] count mean least most latest
    report_line [format "top's own sinks at %s: insertion mean %.1f ps, min %.1f ps, max %.1f ps, %d sinks" \
      $corner $mean $least $most $count]
    lassign [insertion $sinks $top_origin] count mean least most latest
    report_line [format "flat at %s: insertion mean %.1f ps, min %.1f ps, max %.1f ps, latest %.1f ps, %d sinks" \
      $corner $mean $least $most $latest $count]
    report_line [format "flat at %s: the latest sink's mean arrival is %.1f ps after the mean of all" $corner [expr {$most - $mean}]]
    report_line [format "flat at %s: the latest late arrival, derate included, is %.1f ps" $corner $latest]
    result flat:insertion/$corner [expr {$most <= $flat_insertion_max_ps}] \
      [format "latest sink at %.1f ps, at most %.1f ps" $most $flat_insertion_max_ps]
    result flat:skew/$corner [expr {$most - $least <= $flat_skew_max_ps}] \
      [format "%.1f ps between the earliest and latest sink, at most %.1f ps" [expr {$most - $least}] $flat_skew_max_ps]

    # Group the registers on core_clk port paths by interface
    # A group holds the registers that capture from its inputs and launch to its outputs,
    # through the slices where a port passes straight to one. scan_en is left out, since it
    # reaches every flop's scan enable and every clock gate.
    set port_groups [list mesh_in mesh_in_* mesh_out mesh_out_* snoop snoop_*]
    foreach n {0 1 2 3} {
      lappend port_groups cons${n}_ld cons${n}_ld_* cons${n}_pop cons${n}_pop_*
    }
    lappend port_groups scan {scan_in* scan_out*}
    set sink_of_cell [dict create]
    foreach name [dict keys $sinks] {
      dict lappend sink_of_cell [string range $name 0 [string last / $name]-1] $name
    }
    set port_sinks [dict create]
    foreach {group patterns} $port_groups {
      set inputs [get_ports -quiet -filter "direction == input" $patterns]
      set outputs [get_ports -quiet -filter "direction == output" $patterns]
      if {![llength $inputs] && ![llength $outputs]} {
        stop_check "no port matches $patterns"
      }
      set ends {}
      if {[llength $inputs]} {
        lappend ends {*}[get_fanout -from $inputs -endpoints_only -flat]
      }
      if {[llength $outputs]} {
        lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
      }
      set members [dict create]
      foreach pin $ends {
        set name [get_full_name $pin]
        set cell [string range $name 0 [string last / $name]-1]
        if {[dict exists $sink_of_cell $cell]} {
          foreach sink [dict get $sink_of_cell $cell] {
            dict set members $sink [dict get $sinks $sink]
          }
        }
      }
      if {![dict size $members]} {
        stop_check "no register on the paths of $patterns"
      }
      lassign [insertion $members $top_origin] count mean least most
      report_line [format "port registers %s at %s: %d ports, %d registers, mean %.1f ps, min %.1f ps, max %.1f ps" \
        $group $corner [expr {[llength $inputs] + [llength $outputs]}] $count $mean $least $most]
      set port_sinks [dict merge $port_sinks $members]
    }
    lassign [insertion $port_sinks $top_origin] count mean least most
    report_line [format "port registers at %s: %d in all, mean %.1f ps, min %.1f ps, max %.1f ps, %.1f ps apart" \
      $corner $count $mean $least $most [expr {$most - $least}]]

    # Hold every sink and every port register to the cluster's balance point
    proc outside {sinks origin window} {
      lassign $window low high
      set names {}
      dict for {name times} $sinks {
        lassign $times early late
        set arrival [expr {($early + $late) / 2.0 - $origin}]
        if {$arrival < $low || $arrival > $high} {
          lappend names $name
        }
      }
      return $names
    }
    if {$corner eq $window_corner} {
      set stray [outside $sinks $top_origin $sink_window_ps]
      result window:sinks/$corner [expr {![llength $stray]}] \
        [format "%d of %d sinks outside %.0f to %.0f ps%s" [llength $stray] [dict size $sinks] {*}$sink_window_ps [examples $stray]]
      set stray [outside $port_sinks $top_origin $port_register_window_ps]
      result window:port_registers/$corner [expr {![llength $stray]}] \
        [format "%d of %d port registers outside %.0f to %.0f ps%s" [llength $stray] [dict size $port_sinks] \
          {*}$port_register_window_ps [examples $stray]]
    }

    finish_check
  }
}

# Report of one level at each corner
run_check clock_report {
  set report [input_path REPORT build/own/clock_report.txt]
  report_to $report [expr {$level eq "psb_slice" ? "w" : "a"}]
  set corners [input_path CORNERS "SS FF"]
  foreach corner $corners {
    if {$corner ni {SS TT FF}} {
      stop_check "no corner named $corner"
    }
  }
  if {$level eq "psb_slice"} {
    require_files $slice_netlist $slice_spef $slice_settings
  } elseif {$level eq "psb_top"} {
    require_files $slice_netlist $slice_spef $top_netlist $top_spef $slice_settings
  } else {
    stop_check "no level named $level"
  }

  # Head the report with its origin
  if {$level eq "psb_slice"} {
    if {[catch {exec git rev-parse --short HEAD} commit]} {
      set commit "no commit found"
    } elseif {[catch {exec git status --porcelain --untracked-files=no} changes] || $changes ne ""} {
      append commit ", with uncommitted changes"
    }
    report_line "Clock report of Glasgow-PSB, generated by scripts/clock_report.tcl, which make own-clock"
    report_line "runs with LEVEL=psb_slice and then with LEVEL=psb_top. Do not edit."
    report_line "Generated [clock format [clock seconds] -format {%Y-%m-%d %H:%M %Z}] in the checkout at commit $commit."
    report_line ""
    report_line "Clock report of psb_slice at [join $corners {, }], from $slice_netlist and $slice_spef"
  } else {
    report_line "Clock report of psb_top at [join $corners {, }], from $top_netlist and $top_spef with four copies of $slice_netlist"
  }

  # Run one session and take its lines
  proc session {level corner reference} {
    global report
    set part [file join [file dirname $report] clock_sessions ${level}_$corner.txt]
    file mkdir [file dirname $part]
    file delete $part
    puts "clock_report: timing $level at $corner in a session of its own"
    set ::env(LEVEL) $level
    set ::env(CORNER) $corner
    set ::env(CLOCK_PART) $part
    set ::env(CLOCK_REFERENCE) $reference
    catch {exec [info nameofexecutable] -threads [thread_count] -no_splash -exit [info script] 2>@1} output
    unset ::env(CLOCK_PART) ::env(CLOCK_REFERENCE)
    if {![file exists $part]} {
      stop_check "the session of $level at $corner wrote nothing: [lindex [split [string trim $output] \n] end]"
    }
    set in [open $part]
    set lines [split [string trim [read $in]] \n]
    close $in
    set verdict [lindex $lines end]
    if {![regexp {^clock_report: (PASS|FAIL, \d+ checks? missed)$} $verdict]} {
      foreach line [lrange $lines 0 end-1] {
        report_line $line
      }
      stop_check "the session of $level at $corner stopped"
    }
    return [lrange $lines 0 end-1]
  }

  # Add a session's lines and count its misses
  proc take {lines} {
    foreach line $lines {
      report_line $line
      if {[string match "FAIL *" $line]} {
        incr ::failures
      }
    }
  }

  # The slice alone, then the top with the slice alone as the reference at other corners
  foreach corner $corners {
    if {$level eq "psb_slice"} {
      take [session psb_slice $corner ""]
      continue
    }
    set reference ""
    if {$corner ne $stated_corner} {
      set alone [session psb_slice $corner ""]
      set found [lsearch -inline -regexp $alone {^slice alone at \S+: insertion from core_clk mean}]
      if {![regexp {mean ([0-9.]+) ps} $found -> reference]} {
        stop_check "the slice alone at $corner gave no insertion"
      }
      report_line [format "reference at %s: the slice alone, insertion mean %.1f ps" $corner $reference]
    }
    take [session psb_top $corner $reference]
  }

  finish_check
}
