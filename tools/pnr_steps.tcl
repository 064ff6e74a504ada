# Steps that the layout tool does with commands of its own
#
# The clock tree and closing stages call these procedures by name (flow/cts.tcl,
# flow/eco.tcl); another layout tool would define them here in its own commands.

# Even out the standing clock tree by skew alone, up to the given bound
proc even_clock_tree {max_skew} {
  repair_clock_tree -no_timing -max_skew $max_skew
}

# Count the router's violations on the routed design and write them to a report
proc route_violations {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Go on routing from the wires that stand, for at most the given seconds
# The router ends a call early where its last violations give way slowly; a call with a
# time limit goes on with new starts while they gain.
proc route_further {report seconds} {
  detailed_route -output_drc $report -droute_end_iter 64 -droute_time_limit $seconds -verbose 1
}

# Repair setup and hold on the extracted wires, and slew and capacitance with the
# given margins in percent; each round is routed and extracted again, and a round that
# loses is undone. With close_narrow, a round is routed for any gain, and a miss of a
# few ps at the end is worked on by rerouting late nets that go round and by moving the
# clocks of late registers.
proc repair_on_routed {setup_margin hold_margin design_margins extract_args seconds {close_narrow 0}} {
  lassign $design_margins slew_margin cap_margin
  set options {}
  if {$close_narrow} {
    lappend options -all_gains
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -extract_args $extract_args -route_args [list -droute_time_limit $seconds] {*}$options
}
