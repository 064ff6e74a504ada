# Clock windows on the routed top
#
# Timed at SS alone, so that each sink counts at its mean arrival as in the clock
# report. The closing stage then repairs what the moves cost.

set stage window
source flow/open.tcl
read_db $build_dir/route.odb
tool_settings
source $::env(PNR_STEPS)
set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
source flow/eco_common.tcl
set block [ord::get_db_block]
set extract_args [concat [list -ext_model_file $extraction_rules] $extraction_options]
remove_fillers
set sink_cap [lindex $clock_window_sinks 1]
set sink_aim $sink_cap
if {[info exists clock_window_sink_aim]} {
  set sink_aim $clock_window_sink_aim
}
set port_floor [lindex $clock_window_port_registers 0]
set guard $clock_window_guard

# Mean arrival of a pin from the clock pin, at SS
proc mean_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "window: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers of the top's own on the core_clk port paths
# The slices' port registers sit behind the slices' clock pins and count by them.
set port_cells [dict create]
foreach patterns {mesh_in_* mesh_out_* snoop_* cons*_ld_* cons*_pop_* scan_in* scan_out*} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set ends {}
  if {[llength $inputs]} {
    lappend ends {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach pin $ends {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    dict set port_cells [[$iterm getInst] getName] 1
  }
}
puts "window: [dict size $port_cells] port registers of the top's own"

# Sinks of the routed tree, with their leaves
# Each leaf is a cell that drives register clock pins. The slices count by their clock
# pins, with the figures of the placed slice behind them.
proc window_state {} {
  global block port_cells level_macros sram_clock_pins leaves slices top_latest port_earliest
  global clock_window_slice_port_offset clock_window_slice_latest_offset
  time_routed_wires
  set origin [mean_arrival [get_ports core_clk]]
  set leaves [dict create]
  set slices [dict create]
  set top_latest 0.0
  set top_earliest 1e9
  set port_earliest 1e9
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {1 in [lmap out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] { sta::is_clock $out }]} continue
    set arrival [expr {[mean_arrival $pin] - $origin}]
    set top_latest [expr {max($top_latest, $arrival)}]
    set top_earliest [expr {min($top_earliest, $arrival)}]
    set port [dict exists $port_cells [$inst getName]]
    if {$port} {
      set port_earliest [expr {min($port_earliest, $arrival)}]
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [[$driver getInst] getName] [list $arrival $port]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $level_macros} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $sram_clock_pins || [$iterm getNet] eq "NULL"} continue
      set arrival [expr {[mean_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] - $origin}]
      set top_latest [expr {max($top_latest, $arrival)}]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $level_macros} continue
    set pin [expr {[mean_arrival [get_pins [$inst getName]/core_clk]] - $origin}]
    dict set slices [$inst getName] $pin
    puts [format "window: %s clock pin at %.1f ps, its port registers from %.1f ps, its latest sink %.1f ps" \
      [$inst getName] $pin [expr {$pin + $clock_window_slice_port_offset}] [expr {$pin + $clock_window_slice_latest_offset}]]
  }
  puts [format "window: the top's own sinks from %.1f to %.1f ps, its port registers from %.1f ps" \
    $top_earliest $top_latest $port_earliest]
}

# Buffer in front of a cell's clock input, at its place
set window_index 0
proc buffer_in_front {inst master_name} {
  global block window_index touched
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set input $iterm
    }
  }
  if {$input eq ""} {
    error "window: [$inst getName] has no clock input"
  }
  set net [$input getNet]
  set name "eco_window_$window_index"
  incr window_index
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
  lappend touched $net $new_net
  return $buffer
}

# Buffer right after a clock port, ahead of its trunk
proc buffer_after_port {port master_name} {
  global block window_index touched row_height
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set name "eco_window_$window_index"
  incr window_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  set box [$bterm getBBox]
  set row [expr {round($row_height * $dbu)}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] + 2 * $row - [$box yMin] % $row}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $net $new_net
  return $buffer
}

proc route_window {} {
  global block touched
  route_touched $block $touched {}
  set touched {}
}

set touched {}
window_state

# Delay the common trunk as far as the top's latest sink allows
# Both clocks get the same buffers, because the tester drives them in step in shift.
# The leaves sped up below give the trunk as much room again as they can take off.
set trim_reach 0.0
if {[info exists clock_window_trim_reach]} {
  set trim_reach $clock_window_trim_reach
}
set trunk_room [expr {$sink_aim - $guard - $top_latest + $trim_reach}]
puts [format "window: %.1f ps of room on the trunk, %.1f ps aimed at" $trunk_room $clock_window_trunk_aim]
if {$trunk_room >= $clock_window_trunk_aim} {
  global_route -start_incremental
  foreach port [concat [lindex $clock_pin 0] $clock_trunk_followers] {
    buffer_after_port $port $clock_window_trunk_buffer
  }
  route_window
  window_state
}

# Speed up the leaves whose sinks stand over the cap
# Each such leaf buffer steps up one size a round. The top's own sinks are measured as
# the clock report measures them, so they keep the port registers' guard.
if {[info exists clock_window_trim_buffers]} {
  set trim_limit [expr {$sink_aim - $clock_window_port_guard}]
  puts [format "window: leaves with sinks after %.1f ps sped up" $trim_limit]
  for {set round 1} {$round <= $clock_window_trim_rounds} {incr round} {
    set edits {}
    set bypasses {}
    set chosen {}
    dict for {name sinks} $leaves {
      set latest [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 0 }]]
      if {$latest <= $trim_limit} continue
      # Take out a buffer that the tree stage put in front of the leaf alone, since it
      # raised the leaf on the placement estimate
      set cell [$block findInst $name]
      set parent [[[$cell findITerm A] getNet] getFirstOutput]
      if {$parent ne "NULL" && [string match clock_leaf_buffer_* [[$parent getInst] getName]]
          && [llength [[[[$parent getInst] findITerm Y] getNet] getITerms]] == 2} {
        if {[[$parent getInst] getName] ni $chosen} {
          lappend chosen [[$parent getInst] getName]
          lappend bypasses [list [$parent getInst] $latest]
        }
        continue
      }

      # Step up the leaf, or the buffer that drives it once the leaf is at the largest size
      set size [lsearch -exact $clock_window_trim_buffers [[$cell getMaster] getName]]
      if {$size >= 0 && $size + 1 >= [llength $clock_window_trim_buffers]} {
        set parent [[[$cell findITerm A] getNet] getFirstOutput]
        if {$parent ne "NULL"} {
          set cell [$parent getInst]
          set size [lsearch -exact $clock_window_trim_buffers [[$cell getMaster] getName]]
        }
      }
      if {$size < 0 || $size + 1 >= [llength $clock_window_trim_buffers]} {
        puts [format "window: leaf %s with sinks to %.1f ps, and %s has no larger size listed" \
          $name $latest [$cell getName]]
        continue
      }
      if {[$cell getName] in $chosen} continue
      lappend chosen [$cell getName]
      lappend edits [list $cell [lindex $clock_window_trim_buffers $size+1] $latest]
    }
    if {![llength $edits] && ![llength $bypasses]} break
    global_route -start_incremental
    set resized {}
    foreach bypass $bypasses {
      lassign $bypass buffer latest
      set input_net [[$buffer findITerm A] getNet]
      set output_net [[$buffer findITerm Y] getNet]
      set leaf_input [lindex [lmap term [$output_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
      puts [format "window: round %d, %s with sinks to %.1f ps taken out" $round [$buffer getName] $latest]
      odb::dbInst_destroy $buffer
      $leaf_input disconnect
      $leaf_input connect $input_net
      odb::dbNet_destroy $output_net
      lappend touched $input_net
    }
    foreach edit $edits {
      lassign $edit leaf master latest
      $leaf swapMaster [[ord::get_db] findMaster $master]
      lappend touched [[$leaf findITerm A] getNet] [[$leaf findITerm Y] getNet]
      lappend resized [$leaf getName]
      puts [format "window: round %d, %s with sinks to %.1f ps made a %s" $round [$leaf getName] $latest $master]
    }
    route_touched $block $touched $resized
    set touched {}
    window_state
  }
}

# Bring each slice's clock pin into the window that its port registers and its latest
# sink leave
# The buffer that drives the pin steps one size a round, slower or faster, as the pin
# stands before or after the window. A buffer in front of it added 15.6 to 18 ps in any
# size, more than the window is wide.
set pin_low [expr {$port_floor + $guard - $clock_window_slice_port_offset}]
set pin_high [expr {$sink_aim - $guard - $clock_window_slice_latest_offset}]
puts [format "window: the slices' clock pins aimed between %.1f and %.1f ps" $pin_low $pin_high]

# Give each slice whose pin stands more than a buffer's delay early a buffer of its own
# The new buffer stands in the strip under the pin and adds about 16 ps. Sizing then
# steps the pin's driver one size a round, slower where the pin is early, and faster
# only where the pin is late against the cap, since a larger cell loads the tree above.
set pin_cap [expr {$sink_cap - $guard - $clock_window_slice_latest_offset}]
set added 0
set new_buffers {}
dict for {name pin} $slices {
  if {$pin >= $pin_low - $clock_window_slice_buffer_delay} continue
  set inst [$block findInst $name]
  set pin_term [$inst findITerm core_clk]
  set net [$pin_term getNet]
  if {!$added} {
    global_route -start_incremental
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_window_slice_buffers 0]] "eco_window_$window_index"]
  set new_net [odb::dbNet_create $block "eco_window_${window_index}_net"]
  incr window_index
  $new_net setSigType CLOCK
  $pin_term disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $pin_term connect $new_net
  set box [$pin_term getBBox]
  set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2 * $row - [$box yMin] % $row}]
  $buffer setPlacementStatus PLACED
  lappend touched $net $new_net
  lappend new_buffers [$buffer getName]
  incr added
  puts [format "window: %s clock pin at %.1f ps given a %s of its own" $name $pin [lindex $clock_window_slice_buffers 0]]
}
if {$added} {
  route_touched $block $touched $new_buffers
  set touched {}
  window_state
}
for {set round 1} {$round <= $clock_window_slice_rounds} {incr round} {
  set edits {}
  dict for {name pin} $slices {
    if {$pin >= $pin_low && $pin <= $pin_cap} continue
    set inst [$block findInst $name]
    set driver [[[$inst findITerm core_clk] getNet] getFirstOutput]
    set clock_buffer [$driver getInst]
    set size [lsearch -exact $clock_window_slice_buffers [[$clock_buffer getMaster] getName]]
    if {$size < 0} {
      error "window: $name is driven by [[$clock_buffer getMaster] getName], which no size list holds"
    }
    set size [expr {$pin < $pin_low ? $size + 1 : $size - 1}]
    if {$size < 0 || $size >= [llength $clock_window_slice_buffers]} {
      puts [format "window: %s clock pin at %.1f ps, and no buffer size is left to try" $name $pin]
      continue
    }
    lappend edits [list $clock_buffer [lindex $clock_window_slice_buffers $size] $name]
  }
  if {![llength $edits]} break
  global_route -start_incremental
  set resized {}
  foreach edit $edits {
    lassign $edit clock_buffer master name
    $clock_buffer swapMaster [[ord::get_db] findMaster $master]
    lappend touched [[$clock_buffer findITerm A] getNet] [[$clock_buffer findITerm Y] getNet]
    lappend resized [$clock_buffer getName]
    puts "window: round $round, $name driven by a $master"
  }
  route_touched $block $touched $resized
  set touched {}
  window_state
}

# Raise each leaf whose port registers stand under the floor
# A leaf gets buffers in front of it for what its earliest port register lacks, to the
# nearest buffer, as far as its latest sink stays under the cap, and one more in the next
# round where it still lacks. Each ps of raise costs the input paths into the leaf's
# registers that much hold against budgets that count from the mean.
for {set round 1} {$round <= $clock_window_leaf_rounds} {incr round} {
  set edits {}
  dict for {name sinks} $leaves {
    set earliest 1e9
    set latest 0.0
    foreach sink $sinks {
      lassign $sink arrival port
      set latest [expr {max($latest, $arrival)}]
      if {$port} {
        set earliest [expr {min($earliest, $arrival)}]
      }
    }
    set short [expr {$port_floor + $clock_window_port_guard - $earliest}]
    if {$short <= 0} continue
    set count [expr {max(1, round($short / $clock_window_leaf_step))}]
    set room [expr {int(floor(($sink_aim - $guard - $latest) / $clock_window_leaf_step))}]
    if {$room < 1} {
      set room [expr {int(floor(($sink_cap - $guard - $latest) / $clock_window_leaf_step))}]
    }
    set count [expr {min($count, $room)}]
    if {$count < 1} {
      puts [format "window: leaf %s has port registers from %.1f ps, and no room under the cap" $name $earliest]
      continue
    }
    lappend edits [list $name $count]
  }
  if {![llength $edits]} break
  global_route -start_incremental
  set buffers 0
  foreach edit $edits {
    lassign $edit name count
    set front [$block findInst $name]
    for {set added 0} {$added < $count} {incr added} {
      set front [buffer_in_front $front $clock_window_leaf_buffer]
      incr buffers
    }
  }
  puts "window: round $round, [llength $edits] leaves raised by $buffers buffers"
  route_window
  window_state
}

write_stage window
