# Procedures of the closing stage's targeted fixes (flow/eco_fix.tcl, flow/eco_clock.tcl)

# Net of a new cell between a driver's net and some of its load pins
proc insert_before {block master_name name loads} {
  set first [lindex $loads 0]
  set net [$first getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $new_net
  lassign [[$first getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return [list $cell $net $new_net]
}

# Time the routed wires as sign-off does: the port budgets count from the mean clock
# arrival, which the constraints take when they are read, so they are read again once
# the wires are extracted.
proc time_routed_wires {} {
  global extract_args build_dir
  extract_parasitics {*}$extract_args
  write_spef $build_dir/eco_fix.spef
  read_spef $build_dir/eco_fix.spef
  file delete $build_dir/eco_fix.spef
  read_timing_setup
}
# Legalize the new and resized cells alone, and route the touched nets again
# The cells that stand are locked, so that only the new and resized ones move.
proc route_touched {block touched resized} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]] && [$inst getName] ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -droute_end_iter 64 -verbose 1
}

# Clock gate or port that a clock net comes from through buffers
proc clock_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [lmap bterm [$net getBTerms] { $bterm getName }]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# Worst slack at a flop's pins of one direction, or a large number where none is timed
proc flop_slack {cell direction property} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne $direction || [get_property $pin lib_pin_name] eq "CLK"} continue
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
