# Repair of the closed top against its blocks as built
#
# The top is laid out and closed against the views of release 1.2's slice. This stage
# reads the closed database with the views of the slice as built, which has the same
# abstract but other port timing, and repairs setup and hold on the extracted wires,
# each round routed and extracted again, as the closing stage does. No clock fix runs
# here, so the closing stage's clock moves stand.

set stage block_eco
set corners {SS TT FF}
source flow/open.tcl
read_db $build_dir/eco.odb
tool_settings
source $::env(PNR_STEPS)
set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# Router time and margins as in the closing stage
if {![info exists route_closure_seconds]} {
  set route_closure_seconds 900
}
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 10
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}
if {![info exists eco_close_narrow]} {
  set eco_close_narrow 0
}

# Timing against the slice as built
set extract_args [concat [list -ext_model_file $extraction_rules] $extraction_options]
extract_parasitics {*}$extract_args
puts [format "block eco: worst setup %.1f ps, worst hold %.1f ps at the start" [worst_slack -max] [worst_slack -min]]

# Repair rounds
remove_fillers
repair_on_routed $eco_setup_margin $eco_hold_margin [list $repair_slew_margin $repair_cap_margin] $extract_args \
  $route_closure_seconds $eco_close_narrow
filler_placement $fill_cells
global_connect
check_placement

# The state at the end
set violations [route_violations $build_dir/reports/block_eco_drc.rpt]
extract_parasitics {*}$extract_args
puts [format "block eco: %d router violations, worst setup %.1f ps, worst hold %.1f ps at the end" \
  $violations [worst_slack -max] [worst_slack -min]]
check_antennas -report_file $build_dir/reports/route_antenna.rpt
write_stage block_eco
