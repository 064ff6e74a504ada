# Targeted fixes on the routed database, where the level asks for them
#
# Sourced by the closing stage with the fillers out. Each fix edits cells, then the
# touched nets are routed again incrementally, so that the database stays routed.

source flow/eco_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round($row_height * $dbu)}]
set touched {}
set resized {}

time_routed_wires

global_route -start_incremental

# Buffer each port that meets a block pin with no buffer at the top
# Placement buffers the ports that meet logic and the consumer load ports; the scan
# ports of the slices' chains meet only a slice pin and a lockup latch, and sign-off
# counts both as logic.
if {[info exists eco_buffer_block_ports] && $eco_buffer_block_ports} {
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
    set meets_block 0
    set buffered 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set meets_block 1
      } elseif {[string match BUF* [$master getName]]} {
        set buffered 1
      }
    }
    if {!$meets_block || $buffered} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "eco_port_buffer_$added"]
    set inner [odb::dbNet_create $block "eco_port_net_$added"]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
    } else {
      $bterm disconnect
      $bterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], $row * 2)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend touched $net $inner
    incr added
  }
  puts "eco: $added ports that meet a block pin buffered"
}

# Give each input path that holds by less than the margin a hold buffer at its endpoint
# Only endpoints whose setup has room for the buffer get one: the same input reaches
# some registers by short and by long paths, and a buffer there turned a hold miss into
# a setup miss of 10.7 ps.
if {[info exists eco_input_hold_margin]} {
  # Setup slack that an endpoint keeps for the hold buffer, in ps, unless the level
  # gives it
  if {![info exists eco_input_hold_setup_room]} {
    set eco_input_hold_setup_room 80
  }
  # Hold cells with the delay each adds at FF, smallest first, unless the level names
  # one cell
  if {![info exists eco_hold_cells]} {
    set eco_hold_cells [list [list $eco_hold_cell 0.0]]
  }
  foreach entry $eco_hold_cells {
    unset_dont_use [get_lib_cells */[lindex $entry 0]]
  }
  set added 0
  set paths [find_timing_paths -from [all_inputs] -path_delay min -slack_max $eco_input_hold_margin \
    -group_path_count 200 -endpoint_path_count 1]
  set skipped 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    # Leave the endpoints whose setup has no room for the hold buffer's delay
    set setup_paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {![llength $setup_paths] || [get_property [lindex $setup_paths 0] slack] < $eco_input_hold_setup_room} {
      incr skipped
      continue
    }
    # Take the smallest cell that covers what the path lacks of the margin
    set lacking [expr {$eco_input_hold_margin - [get_property $path slack]}]
    set hold_cell [lindex $eco_hold_cells end 0]
    foreach entry $eco_hold_cells {
      lassign $entry name delay
      if {$delay >= $lacking} {
        set hold_cell $name
        break
      }
    }
    lassign [insert_before $block $hold_cell "eco_hold_$added" [list $iterm]] cell net new_net
    $cell setDoNotTouch 1
    lappend touched $net $new_net
    incr added
  }
  puts "eco: $added input paths within $eco_input_hold_margin ps of hold given a hold buffer, $skipped left for their setup"
}

# Give the launching flop of each path within the setup margin the next stronger drive
if {[info exists eco_upsize_launch] && $eco_upsize_launch} {
  set added 0
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 50 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFHx)([0-9])(_.*)$} $master -> stem drive tail]} continue
    set stronger [[ord::get_db] findMaster "${stem}[expr {$drive + 1}]$tail"]
    if {$stronger eq "NULL"} continue
    $inst swapMaster $stronger
    lappend resized [$inst getName]
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$other getNet]
      }
    }
    incr added
  }
  puts "eco: $added launching flops of setup misses given a stronger drive"
}

route_touched $block $touched $resized
