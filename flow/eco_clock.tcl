# Clock fixes on the routed and repaired database, where the level asks for them
#
# Sourced by the closing stage after a first repair on the extracted wires, when the
# paths between registers show which registers launch late or capture early; a second
# repair follows. The touched clock nets are routed again incrementally.

source flow/eco_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set resized {}
time_routed_wires
global_route -start_incremental

# Hang the launching flop of each path within the setup margin on an earlier clock leaf
# nearby, where its own inputs' setup and its outputs' hold have room for the gain
# The top's latest leaves serve the registers beside descriptor SRAM 2. Two read
# pointers of the gather placed among them took the clock at 607 ps at SS with the late
# derate, and the gather's output registers, behind a clock gate near the root, at
# 515 ps with the early derate and the common path's credit; the paths between them
# missed setup by 1.5 to 3 ps after every closing stage. A leaf serves as the new one
# only if it comes from the same clock gate or port, so the flop keeps its clock and
# its gating.
if {[info exists eco_earlier_clock_leaf] && $eco_earlier_clock_leaf} {
  # Leaves: nets that drive register clock pins from a buffer, with their mean arrival
  set leaf_sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend leaf_sinks [$net getName] $late
  }
  set leaves {}
  dict for {name arrivals} $leaf_sinks {
    set net [$block findNet $name]
    set total 0.0
    foreach late $arrivals {
      set total [expr {$total + $late}]
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend leaves [list $net [expr {$total / [llength $arrivals]}] [llength $arrivals] $x $y [clock_source $net]]
  }
  set radius [expr {round($eco_clock_leaf_radius * $dbu)}]
  set moved 0
  # Registers whose outputs start paths within the setup margin, the worst first
  set launching {}
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $clock_pin]
    set slack [flop_slack $cell output slack_max]
    if {$slack < $eco_setup_margin} {
      lappend launching [list $clock_pin $cell $slack]
    }
  }
  foreach entry [lsort -real -index 2 $launching] {
    lassign $entry start cell slack
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set source [clock_source $net]
    set now [get_property $start arrival_max_rise]
    # The gain may cost the flop's own inputs setup, and its outputs hold
    set room [expr {min([flop_slack $cell input slack_max], [flop_slack $cell output slack_min] - $eco_hold_margin)}]
    lassign [$inst getLocation] fx fy
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_net mean sinks x y leaf_source
      set sinks [llength [$leaf_net getITerms]]
      if {$leaf_net eq $net || $leaf_source ne $source || $sinks > $eco_clock_leaf_sinks_max} continue
      set gain [expr {$now - $mean}]
      if {$gain < $eco_clock_leaf_gain || $gain > $room} continue
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$distance > $radius} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "eco: %s launches into a path at %.1f ps, and no earlier leaf within reach serves it (room %.1f ps)" \
        [$inst getName] $slack $room]
      continue
    }
    lassign $best leaf_net mean
    $iterm disconnect
    $iterm connect $leaf_net
    lappend touched $net $leaf_net
    puts [format "eco: %s moved from %s to %s, its clock %.1f ps earlier, %.1f um away" [$inst getName] \
      [$net getName] [$leaf_net getName] [expr {$now - $mean}] [expr {$best_distance / double($dbu)}]]
    incr moved
  }
  puts "eco: $moved launching flops of setup misses hung on an earlier clock leaf"
}

# Delay the clock of each early leaf whose registers capture paths within the setup
# margin, towards the mean arrival of the level's registers, as far as the paths that
# those registers launch keep their setup and the paths into them their hold
# The tree builder balances a gated branch to its gate alone: leaves of the gather's
# output registers, behind a clock gate near the root, came 6 to 20 ps before the mean
# of the routed top at SS, and the paths from the read pointers into them missed setup.
if {[info exists eco_later_clock_leaf] && $eco_later_clock_leaf} {
  set total 0.0
  set count 0
  set leaf_pins [dict create]
  set capture_leaves [dict create]
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set late [get_property $clock_pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $clock_pin]
    if {![string is double -strict $late] || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set total [expr {$total + $late}]
    incr count
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend leaf_pins [$net getName] $clock_pin
    if {[flop_slack [get_cells -of_objects $clock_pin] input slack_max] < $eco_setup_margin} {
      dict set capture_leaves [$net getName] 1
    }
  }
  set mean [expr {$total / $count}]
  set raised 0
  foreach name [dict keys $capture_leaves] {
    set net [$block findNet $name]
    set arrivals {}
    set launch_room 1e9
    set hold_room 1e9
    foreach pin [dict get $leaf_pins $name] {
      lappend arrivals [get_property $pin arrival_max_rise]
      set cell [get_cells -of_objects $pin]
      set launch_room [expr {min($launch_room, [flop_slack $cell output slack_max] - $eco_setup_margin)}]
      set hold_room [expr {min($hold_room, [flop_slack $cell input slack_min] - $eco_hold_margin)}]
    }
    if {![llength $arrivals]} continue
    set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set room [expr {min($mean - $leaf_mean, $launch_room, $hold_room)}]
    set buffers [expr {min($eco_clock_raise_buffers_max, int(floor($room / $eco_clock_raise_step)))}]
    if {$buffers < 1} {
      puts [format "eco: leaf %s captures within the setup margin %.1f ps before the mean, and has room for no buffer" \
        $name [expr {$mean - $leaf_mean}]]
      continue
    }
    set front [[$net getFirstOutput] getInst]
    for {set i 0} {$i < $buffers} {incr i} {
      set input [$front findITerm A]
      set in_net [$input getNet]
      set buffer_name "eco_clock_raise_$raised"
      for {set k 0} {[$block findInst $buffer_name] ne "NULL"} {incr k} {
        set buffer_name "eco_clock_raise_${raised}_$k"
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_clock_raise_buffer] $buffer_name]
      set new_net [odb::dbNet_create $block ${buffer_name}_net]
      $new_net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $in_net
      [$buffer findITerm Y] connect $new_net
      $input connect $new_net
      lassign [$front getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend touched $in_net $new_net
      set front $buffer
      incr raised
    }
    puts [format "eco: leaf %s captures within the setup margin %.1f ps before the mean: %d buffers before it" \
      $name [expr {$mean - $leaf_mean}] $buffers]
  }
  puts "eco: $raised clock buffers before early capturing leaves"
}

route_touched $block $touched $resized
