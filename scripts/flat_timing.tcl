# Flat timing of the top with its four slices

source flow/asap7.cfg.tcl
source scripts/own_checks.tcl

run_check flat_timing {
  # Name the session's report
  set mode [input_path MODE func]
  set corner [input_path CORNER SS]
  set out_dir [input_path OUT_DIR build/own/flat]
  set session ${mode}_$corner
  report_to $out_dir/$session.txt w
  read_targets
  set slice_netlist [input_path SLICE_NETLIST build/psb_slice/final/psb_slice.v]
  set slice_spef [input_path SLICE_SPEF build/psb_slice/final/psb_slice.spef]
  set top_netlist [input_path TOP_NETLIST build/psb_top/final/psb_top.v]
  set top_spef [input_path TOP_SPEF build/psb_top/final/psb_top.spef]
  set sdc_file [input_path SDC constraints/psb_top.sdc]
  require_files $slice_netlist $slice_spef $top_netlist $top_spef $sdc_file
  if {$mode ni {func shift} || $corner ni {SS FF}} {
    stop_check "mode $mode or corner $corner unknown"
  }
  file mkdir $out_dir
  report_line "Flat timing in $mode at $corner: $top_netlist with four copies of $slice_netlist"

  # Link both netlists at one corner
  set macros [concat [settings_value flow/psb_slice.cfg.tcl level_macros] [settings_value flow/psb_top.cfg.tcl level_macros]]
  read_corner_libs $corner $macros
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design psb_top
  set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == psb_slice" *] { get_full_name $cell }]]
  if {[llength $slices] != 4} {
    stop_check "[llength $slices] slice instances in the top, not 4"
  }

  # Read the parasitics of both levels, each slice's by its instance
  # They are read before the constraints, so that the port budgets count from the mean
  # arrival with wires, and again after them, because a load set later is otherwise
  # timed without its wire.
  proc read_parasitics {} {
    global top_spef slice_spef slices
    read_spef $top_spef
    foreach slice $slices {
      read_spef -path $slice $slice_spef
    }
  }
  read_parasitics

  # Read the committed constraints of the mode
  # Each port delay and clock uncertainty is kept for the cluster's clock below.
  set recorded {}
  foreach command {set_input_delay set_output_delay set_clock_uncertainty} {
    rename $command original_$command
    proc $command {args} [string map [list COMMAND $command] {
      lappend ::recorded [list COMMAND $args]
      uplevel 1 [list original_COMMAND {*}$args]
    }]
  }
  set ::clock_tree_built 1
  set sdc_mode $mode
  read_sdc $sdc_file
  foreach command {set_input_delay set_output_delay set_clock_uncertainty} {
    rename $command {}
    rename original_$command $command
  }
  set_propagated_clock [all_clocks]
  read_parasitics
  set missing [unannotated_loads]
  if {[llength $missing]} {
    stop_check "[llength $missing] loaded nets have no parasitics[examples $missing]"
  }

  # Time setup and hold of every path
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    if {![string is double -strict $worst]} {
      stop_check "no $check paths were timed"
    }
    result $check/$mode/$corner [expr {$worst >= 0}] \
      [format "worst %.1f ps, total %.1f ps, %d endpoints failing" $worst $total $failing]
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    -format end > $out_dir/${session}_paths.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    -format end >> $out_dir/${session}_paths.rpt
  report_checks -path_delay max -digits 1 -fields {slew capacitance} >> $out_dir/${session}_paths.rpt
  report_checks -path_delay min -digits 1 -fields {slew capacitance} >> $out_dir/${session}_paths.rpt

  # Time every core_clk port against the cluster's clock, in func
  # The cluster balances its cores and the mesh router to its own insertion E, while the
  # port budgets count from this block's mean arrival L. A virtual clock with the source
  # latency E takes each core_clk port delay and uncertainty as the constraints give them.
  # At FF, E scales by this block's own ratio of fast to slow insertion.
  if {$mode eq "func"} {
    set insertion [mean_clock_arrival core_clk]
    set insertion_file $out_dir/insertion_SS.txt
    if {$corner eq "SS"} {
      set cluster $cluster_insertion_ps
      set out [open $insertion_file w]
      puts $out $insertion
      close $out
    } else {
      require_files $insertion_file
      set out [open $insertion_file]
      set slow_insertion [string trim [read $out]]
      close $out
      if {![string is double -strict $slow_insertion] || $slow_insertion <= 0} {
        stop_check "$insertion_file holds no insertion"
      }
      set cluster [expr {$cluster_insertion_ps * $insertion / $slow_insertion}]
    }
    report_line [format "cluster clock: block's mean arrival L %.1f ps, cluster's insertion E %.1f ps, shift D %.1f ps" \
      $insertion $cluster [expr {$cluster - $insertion}]]

    set core_period [get_property [get_clocks core_clk] period]
    create_clock -name cluster_clk -period $core_period
    set_clock_latency -source $cluster [get_clocks cluster_clk]
    set ports 0
    foreach entry $recorded {
      lassign $entry command arguments
      if {$command eq "set_clock_uncertainty"} {
        set clocks [lmap clock [lindex $arguments end] { get_name $clock }]
        if {"core_clk" in $clocks} {
          set_clock_uncertainty {*}[lrange $arguments 0 end-1] [get_clocks cluster_clk]
        }
        continue
      }
      set at [lsearch -exact $arguments -clock]
      if {$at < 0 || [get_name [get_clocks [lindex $arguments $at+1]]] ne "core_clk"} continue
      set moved [lreplace $arguments $at+1 $at+1 cluster_clk]
      set reference [lsearch -exact $moved -reference_pin]
      if {$reference >= 0} {
        set moved [lreplace $moved $reference $reference+1]
      }
      $command -add_delay {*}$moved
      incr ports [llength [lindex $moved end]]
    }
    if {!$ports} {
      stop_check "the constraints gave no core_clk port delays"
    }
    report_line "cluster clock: $ports port delays moved to it"

    # Report the worst path from and to the cluster's clock, each way
    foreach {check side direction} {input_setup max -from input_hold min -from output_setup max -to output_hold min -to} {
      set paths [find_timing_paths $direction [get_clocks cluster_clk] -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        stop_check "no $check path against the cluster's clock"
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      result cluster_$check/$corner [expr {$slack >= 0}] [format "worst %.1f ps, %s" $slack $ends]
    }
    report_checks -from [get_clocks cluster_clk] -path_delay min_max -digits 1 >> $out_dir/${session}_paths.rpt
    report_checks -to [get_clocks cluster_clk] -path_delay min_max -digits 1 >> $out_dir/${session}_paths.rpt
  }

  finish_check
}
