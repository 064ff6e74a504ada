# Closing stage on the routed database
#
# The detailed route can stop early where its last violations sit at pins and supply
# wires and give way slowly; a further call with a time limit goes on from the wires
# that stand. Timing is then repaired on the extracted wires, and each round is routed
# and extracted again, so that the stage ends on a routed database. The layout tool's
# own steps are procedures of the tool bindings (PNR_STEPS).

set stage eco
set corners {SS TT FF}
source flow/open.tcl
# The routed database, with the clock moved to the cluster's windows where the level
# asks for it (flow/clock_window.tcl)
if {[info exists clock_window] && $clock_window} {
  read_db $build_dir/window.odb
} else {
  read_db $build_dir/route.odb
}
tool_settings
source $::env(PNR_STEPS)
set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# Time for each further call of the router, and the setup slack to aim for, unless the
# level's settings give them
if {![info exists route_closure_seconds]} {
  set route_closure_seconds 900
}
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 10
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}

# Violations that the route left
set violations [route_violations $build_dir/reports/eco_drc_start.rpt]
puts "eco: $violations router violations at the start"

# Go on routing where violations remain
if {$violations > 0} {
  route_further $build_dir/reports/eco_route_drc.rpt $route_closure_seconds
  set violations [route_violations $build_dir/reports/eco_drc_route.rpt]
  puts "eco: $violations router violations after the further route"
}

# Repair setup and hold on the extracted wires, each round routed and extracted again
# The fillers make way for the repair's cells and fill the rows again after it.
set extract_args [concat [list -ext_model_file $extraction_rules] $extraction_options]
remove_fillers
if {[info exists eco_fixes] && $eco_fixes} {
  source flow/eco_fix.tcl
}
if {![info exists eco_close_narrow]} {
  set eco_close_narrow 0
}
repair_on_routed $eco_setup_margin $eco_hold_margin [list $repair_slew_margin $repair_cap_margin] $extract_args \
  $route_closure_seconds $eco_close_narrow
# Clock fixes where the level asks for them, each pass followed by a repair
if {![info exists eco_clock_passes]} {
  set eco_clock_passes 0
}
for {set pass 1} {$pass <= $eco_clock_passes} {incr pass} {
  puts "eco: clock fixes, pass $pass"
  source flow/eco_clock.tcl
  repair_on_routed $eco_setup_margin $eco_hold_margin [list $repair_slew_margin $repair_cap_margin] $extract_args \
    $route_closure_seconds $eco_close_narrow
}
filler_placement $fill_cells
global_connect
check_placement

# The state at the end
set violations [route_violations $build_dir/reports/eco_drc.rpt]
extract_parasitics {*}$extract_args
puts [format "eco: %d router violations, worst setup %.1f ps, worst hold %.1f ps at the end" \
  $violations [worst_slack -max] [worst_slack -min]]
check_antennas -report_file $build_dir/reports/route_antenna.rpt
write_stage eco
