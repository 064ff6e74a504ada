# Clock tree and repair

set stage cts
set corners {SS TT FF}
source flow/open.tcl
read_db $build_dir/place.odb
tool_settings
source $::env(PNR_STEPS)
read_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on the layer that the tree's trunks take
# The kit's clock value is that of a thin lower layer, about 2.7 times M5's resistance.
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the clock net
# The tree builder would put them on a macro tree of their own and clock them early
# against the registers, so they join the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $level_macros} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks [list $inst [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# Build the tree with a bound on skew
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size \
  -no_inverters
report_cts -out_file $build_dir/reports/cts_tree.rpt

# Leaf buffers of the ungated tree below a net
# A leaf drives register clock pins; clock gates end the walk, since the SRAMs run
# on the free clock.
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net eq "NULL"} continue
    set below [clock_leaves $out_net]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      foreach sink [$out_net getITerms] {
        if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on a copy of the nearest leaf buffer
# The copy shares the leaf's input net and drives the pin alone: the pin loads about
# as much as a leaf's cluster, so the SRAM sees about the registers' insertion delay.
# A level whose SRAM clock pins load more than a cluster names a stronger cell.
set index 0
foreach sram $sram_clocks {
  lassign $sram inst pin_name net_name
  set net [$block findNet $net_name]
  set leaves [clock_leaves $net]
  if {![llength $leaves]} {
    error "cts: no leaf buffer below $net_name for [$inst getName]/$pin_name"
  }
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set master [$best getMaster]
  if {[info exists sram_clock_buffer]} {
    set master [[ord::get_db] findMaster $sram_clock_buffer]
  }
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set pin_net [odb::dbNet_create $block "sram_clock_$index"]
  $pin_net setSigType CLOCK
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth]}] [expr {$pin_y - $pin_y % [expr {round($row_height * $dbu)}]}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on sram_clock_buffer_%d beside leaf %s, %.1f um away" \
    [$inst getName] $pin_name $index [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# Even out the tree with the SRAM clock pins on it, where the level asks for it
# The builder balances the tree before these pins join it. On the top, evening out the
# whole tree by skew alone took the spread of the top's own sinks at placement from
# 81.8 to 64.4 ps.
if {[info exists clock_tree_even_out] && $clock_tree_even_out} {
  even_clock_tree $clock_max_skew
}

# Scan chains in clock leaf order
source flow/scan_reorder.tcl
global_connect
detailed_placement

# Constraints again with the tree built, so that port delays count from the mean arrival
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
estimate_parasitics -placement

# Tree as built
set clock_report $build_dir/reports/cts_clock.rpt
report_clock_latency -digits 1 > $clock_report
report_clock_skew -digits 1 >> $clock_report
report_clock_skew -hold -digits 1 >> $clock_report
report_clock_latency -digits 1
report_clock_skew -digits 1

# Hold before repair
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  > $build_dir/reports/cts_hold_unrepaired.rpt
puts "cts: worst hold before repair [format %.1f [worst_slack -min]] ps"

# Repair setup, then hold with a margin at every corner
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Timing after repair
set timing_report $build_dir/reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_electrical.rpt
report_clock_latency -digits 1 >> $clock_report
report_clock_skew -digits 1 >> $clock_report

write_stage cts
