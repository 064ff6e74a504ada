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

# Bring the level's early leaves up to the bulk of its sinks, where the level asks
# for it
# The builder leaves the sinks near the root early: on the top the port registers by
# the clock pin came about 98 ps before the latest sink. Each leaf buffer whose
# registers arrive more than the tolerance before the chosen share of the leaves gets
# clock buffers in front of its input, at its place, up to a bound for each leaf. Late
# leaves are left as they are.
proc leaf_arrivals {block} {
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
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "cts: no slew at [get_full_name $pin]"
    }
    dict lappend leaves $inst [list $late $slew]
  }
  set arrivals {}
  dict for {inst sinks} $leaves {
    set total 0.0
    set worst_slew 0.0
    foreach sink $sinks {
      lassign $sink late slew
      set total [expr {$total + $late}]
      set worst_slew [expr {max($worst_slew, $slew)}]
    }
    lappend arrivals [list $inst [expr {$total / [llength $sinks]}] [llength $sinks] $worst_slew]
  }
  return $arrivals
}
proc clock_buffer_before {block inst master_name name} {
  set dbu [$block getDbUnitsPerMicron]
  set input [$inst findITerm A]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $input connect $new_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
if {[info exists clock_leaf_share]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set leaf_index 0
  for {set round 1} {$round <= $clock_leaf_rounds} {incr round} {
    set arrivals [lsort -real -index 1 [leaf_arrivals $block]]
    set target [lindex $arrivals [expr {int($clock_leaf_share * ([llength $arrivals] - 1))}] 1]
    set raised 0
    foreach entry $arrivals {
      lassign $entry inst arrival count
      set short [expr {$target - $arrival - $clock_leaf_tolerance}]
      if {$short <= 0} break
      set buffers [expr {min($clock_leaf_buffers_max, max(1, round(($target - $arrival) / $clock_leaf_step)))}]
      set front $inst
      for {set added 0} {$added < $buffers} {incr added} {
        set front [clock_buffer_before $block $front $clock_leaf_buffer "clock_leaf_buffer_$leaf_index"]
        incr leaf_index
      }
      incr raised
    }
    puts [format "cts: round %d, %d leaves, target %.1f ps (share %.2f), %d leaves raised, %d buffers in all" \
      $round [llength $arrivals] $target $clock_leaf_share $raised $leaf_index]
    detailed_placement
    estimate_parasitics -placement
  }
  set arrivals [lsort -real -index 1 [leaf_arrivals $block]]
  puts [format "cts: leaves now from %.1f to %.1f ps" [lindex $arrivals 0 1] [lindex $arrivals end 1]]

  # Give a stronger cell to each leaf whose sinks' slew exceeds the aim
  # The tree aims at the slew limit itself, and the routed wires then took 14 sinks past it.
  set stronger 0
  foreach entry $arrivals {
    lassign $entry inst arrival count slew
    if {$slew <= $clock_leaf_slew_aim} continue
    set master [[$inst getMaster] getName]
    set at [lsearch -exact $clock_buffers $master]
    if {$at < 0 || $at == [llength $clock_buffers] - 1} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers $at+1]]
    incr stronger
  }
  puts "cts: $stronger leaves given a stronger cell for slew above $clock_leaf_slew_aim ps"
  detailed_placement
  estimate_parasitics -placement
}

# Balance each hardened block's clock pin to the level's own registers, where the level
# asks for it
# The builder balances a block by the latest internal arrival of its timing view, but
# the block's registers sit, on average, its stated insertion behind the pin. Each
# block's pin gets clock buffers in front of it until the pin's late arrival plus the
# stated insertion (derated as the block's cells are) comes within half a buffer of the
# mean late arrival at the level's own registers.
if {[info exists block_clock_balance] && $block_clock_balance} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block_masters [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]} }]
  proc own_mean_arrival {block_masters} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in $block_masters} continue
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $late]} continue
      set total [expr {$total + $late}]
      incr count
    }
    if {!$count} {
      error "cts: no register of the level has a clock arrival"
    }
    return [expr {$total / $count}]
  }
  set balance_index 0
  set step $block_clock_step
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $level_macros} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set before ""
      for {set added 0} {$added <= $block_clock_buffers_max} {incr added} {
        set target [own_mean_arrival $block_masters]
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        # Learn a buffer's delay from the first one put in
        if {$before ne "" && $balance_index == 1} {
          set step [expr {$arrival - $before}]
          puts [format "cts: a clock buffer in front of a block's pin adds %.1f ps" $step]
        }
        set before $arrival
        set short [expr {$target - $arrival - $block_insertion_stated * $block_clock_derate}]
        puts [format "cts: %s at %.1f ps, its registers about %.1f ps after it, %.1f ps before the level's mean %.1f ps" \
          $pin_name $arrival [expr {$block_insertion_stated * $block_clock_derate}] $short $target]
        if {$short < $step / 2.0 || $added == $block_clock_buffers_max} break
        # A buffer between the pin and its net, placed at the pin
        set pin_net [$iterm getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $block_clock_buffer] "block_clock_buffer_$balance_index"]
        set new_net [odb::dbNet_create $block "block_clock_$balance_index"]
        $new_net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $pin_net
        [$buffer findITerm Y] connect $new_net
        $iterm connect $new_net
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
        set row [expr {round($row_height * $dbu)}]
        set y [expr {[$box yMin] - $row - ([$box yMin] % $row)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr balance_index
        estimate_parasitics -placement
      }
    }
  }
  puts "cts: $balance_index clock buffers in front of the blocks' clock pins"
}

# Delay on the common trunk, where the level asks for it
# The level's sinks sit at the cluster's balance point, not under it: clock buffers
# between the clock pin and the root bring the mean arrival of every register, the
# blocks' counted at their pin plus their stated insertion, to the target at SS. Being
# common to every internal path, the trunk's delay and its variation cancel there.
# Each clock that follows gets the same mean, because the tester drives the clocks in
# step in shift and capture: behind the core clock's trunk alone, the paths from the
# ring clock into the core clock missed hold by up to 230 ps in shift.
proc sink_mean {clock block_masters} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} continue
    if {[get_property $cell ref_name] in $block_masters} {
      set late [expr {$late + $::block_insertion_stated * $::block_clock_derate}]
    }
    set total [expr {$total + $late}]
    incr count
  }
  if {!$count} {
    error "cts: no register of $clock has a clock arrival"
  }
  return [expr {$total / $count}]
}
proc trunk_delay {block clock target block_masters} {
  global clock_trunk_step clock_trunk_buffer clock_trunk_buffers_max row_height
  set dbu [$block getDbUnitsPerMicron]
  set port_bterm [$block findBTerm $clock]
  set pin_box [$port_bterm getBBox]
  set row [expr {round($row_height * $dbu)}]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {[$pin_box yMin] + 2 * $row - [$pin_box yMin] % $row}]
  set mean [sink_mean $clock $block_masters]
  puts [format "cts: %s mean register arrival %.1f ps before the trunk, target %.1f ps" $clock $mean $target]
  set added 0
  set step $clock_trunk_step
  while {$target - $mean > $step / 2.0} {
    set buffers [expr {max(1, ($added ? int(($target - $mean) / $step) : round(($target - $mean) / $step)))}]
    set before $mean
    for {set count 0} {$count < $buffers} {incr count} {
      # A buffer right after the pin, ahead of the ones already in
      set port_net [$port_bterm getNet]
      set name "${clock}_trunk_buffer_$added"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_buffer] $name]
      set new_net [odb::dbNet_create $block "${clock}_trunk_$added"]
      $new_net setSigType CLOCK
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
      incr added
    }
    estimate_parasitics -placement
    set mean [sink_mean $clock $block_masters]
    set step [expr {($mean - $before) / $buffers}]
    puts [format "cts: %s, %d trunk buffers, mean register arrival %.1f ps, %.1f ps a buffer" $clock $added $mean $step]
    if {$added > $clock_trunk_buffers_max || $step <= 0} {
      error "cts: the trunk of $clock does not reach [format %.1f $target] ps"
    }
  }
  return $mean
}
if {[info exists clock_trunk_target]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block_masters [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]} }]
  set core_mean [trunk_delay $block [lindex $clock_pin 0] $clock_trunk_target $block_masters]
  foreach clock $clock_trunk_followers {
    trunk_delay $block $clock $core_mean $block_masters
  }
  detailed_placement
}

# Scan chains in clock leaf order
source flow/scan_reorder.tcl

# Keep the spare flops from the repairs, now that the tree has taken them as sinks
# (flow/spares.tcl)
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops kept from the repairs"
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
