# Global and detailed routing

set stage route
set corners {SS TT FF}
source flow/open.tcl
read_db $build_dir/cts.odb
tool_settings
set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route, stopping on any overflow
foreach adjustment $route_adjustments {
  lassign $adjustment layers share
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
puts "global route: worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"

# Repair on the global routes
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
if {![info exists route_hold_repair] || $route_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
set timing_report $build_dir/reports/groute_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $timing_report
puts "global route after repair: worst setup [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"

# Antennas
# The kit's technology LEF has no antenna rules, so the check is expected to find none;
# bridges repair whatever it does find, since the kit has no diode cell.
set antenna_count [check_antennas -report_file $build_dir/reports/route_antenna_global.rpt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
}

# Fill every row ahead of the router, so that its checks see the fill
filler_placement $fill_cells
global_connect
check_placement

# Detailed route at a fixed thread count, so that reruns give the same wires
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/route_antenna.rpt

write_stage route
