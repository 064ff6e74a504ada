# Clock repair of a closed level, on its routed database
#
# Two moves, each set by the level's settings. The tree's root buffer, the one load of
# the clock port, takes another cell of the same outline and pins, so that no wire
# changes. Each leaf whose registers then arrive, on the mean, more than a tolerance
# before the mean of all the level's registers gets clock buffers in front of its
# input, at its place. Setup and hold are then repaired on the extracted wires, each
# round routed and extracted again, as in the closing stage.

set stage clock_eco
set corners {SS TT FF}
source flow/open.tcl
read_db $build_dir/eco.odb
tool_settings
source $::env(PNR_STEPS)
source flow/eco_common.tcl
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
foreach name {clock_eco_root_master clock_eco_leaf_early clock_eco_leaf_step clock_eco_leaf_buffers_max
  clock_eco_leaf_buffer} {
  if {![info exists $name]} {
    error "clock eco: the level's settings give no $name"
  }
}

set block [ord::get_db_block]
set extract_args [concat [list -ext_model_file $extraction_rules] $extraction_options]
time_routed_wires

# Late arrivals of the level's register clock pins at SS, by the leaf buffer that
# drives them; hardened blocks and SRAMs are left out
proc register_leaves {block} {
  set leaves [dict create]
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    dict lappend leaves [$inst getName] $late
  }
  return $leaves
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc leaf_summary {block label} {
  set leaves [register_leaves $block]
  set all {}
  set means {}
  dict for {name arrivals} $leaves {
    lappend all {*}$arrivals
    lappend means [mean $arrivals]
  }
  puts [format "clock eco: %s, %d registers on %d leaves at a mean late arrival of %.1f ps, leaves from %.1f to %.1f ps" \
    $label [llength $all] [dict size $leaves] [mean $all] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  return [list $leaves [mean $all]]
}
leaf_summary $block "at the start"

# The root buffer's new cell
set clock_port [lindex $clock_pin 0]
set port_net [[$block findBTerm $clock_port] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
  error "clock eco: $clock_port drives [llength $port_loads] pins, not the root buffer alone"
}
set root [[lindex $port_loads 0] getInst]
set old_master [$root getMaster]
set new_master [[ord::get_db] findMaster $clock_eco_root_master]
if {$new_master eq "NULL"} {
  error "clock eco: no cell named $clock_eco_root_master"
}
if {![string match BUF* [$old_master getName]]} {
  error "clock eco: $clock_port drives [$old_master getName] [$root getName], not a buffer"
}
if {[$new_master getWidth] != [$old_master getWidth] || [$new_master getHeight] != [$old_master getHeight]} {
  error "clock eco: $clock_eco_root_master has another outline than [$old_master getName]"
}
$root swapMaster $new_master
puts "clock eco: root buffer [$root getName] from [$old_master getName] to $clock_eco_root_master"

# Clock buffers in front of the early leaves
remove_fillers
global_route -start_incremental
lassign [leaf_summary $block "with the new root"] leaves all_mean
set touched {}
set raised 0
set added 0
dict for {name arrivals} $leaves {
  set arrival [mean $arrivals]
  set gap [expr {$all_mean - $arrival}]
  if {$gap <= $clock_eco_leaf_early} continue
  set buffers [expr {min($clock_eco_leaf_buffers_max, max(1, round($gap / $clock_eco_leaf_step)))}]
  set front [$block findInst $name]
  for {set count 0} {$count < $buffers} {incr count} {
    lassign [insert_before $block $clock_eco_leaf_buffer eco_clock_leaf_$added [list [$front findITerm A]]] \
      front net new_net
    $new_net setSigType CLOCK
    lappend touched $net $new_net
    incr added
  }
  incr raised
}
puts "clock eco: $raised leaves raised, with $added $clock_eco_leaf_buffer in all"
if {$added} {
  route_touched $block $touched {}
}
time_routed_wires
leaf_summary $block "with the early leaves raised"

# Repair setup and hold, each round routed and extracted again
if {![info exists eco_close_narrow]} {
  set eco_close_narrow 0
}
repair_on_routed $eco_setup_margin $eco_hold_margin [list $repair_slew_margin $repair_cap_margin] $extract_args \
  $route_closure_seconds $eco_close_narrow
filler_placement $fill_cells
global_connect
check_placement

# The state at the end
set violations [route_violations $build_dir/reports/clock_eco_drc.rpt]
extract_parasitics {*}$extract_args
puts [format "clock eco: %d router violations, worst setup %.1f ps, worst hold %.1f ps at the end" \
  $violations [worst_slack -max] [worst_slack -min]]
check_antennas -report_file $build_dir/reports/route_antenna.rpt
write_stage clock_eco
