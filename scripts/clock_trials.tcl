# Trials of the slice's clock tree on its closed database, for the record of runs/018
#
# Each trial reads the slice's closing-stage database (build/psb_slice/eco.odb, ahead of
# the clock repair stage), makes one change to the tree, legalizes and routes again
# where a cell's outline or place changes, extracts the wires, and times the slice
# alone at SS as the clock report does: every register and SRAM clock pin at its mean
# arrival from the core_clk pin, with the slice's own driver on that pin. It writes
# one line to the file that REPORT names. make clock-trials runs every trial; no
# build step or check reads the result.
#
# TRIAL is one of these, with colons between its words:
#   none                   the tree as built
#   pin_buffer:MASTER      a buffer of that cell at the clock pin, in front of the root
#   root_at_pin            the root buffer moved beside the clock pin
#   root:MASTER            the root buffer as that cell
#   flavor:LEVEL[,LEVEL]   the buffers of those tree levels (0 is the root) in SLVT

set stage clock_trials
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
set extract_args [concat [list -ext_model_file $extraction_rules] $extraction_options]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trial $::env(TRIAL)
set words [split $trial :]
set report $::env(REPORT)
set clock_port [lindex $clock_pin 0]

# Mean insertion of the slice alone, as the clock report counts it
proc alone_insertion {} {
  global extract_args build_dir clock_port
  extract_parasitics {*}$extract_args
  set spef $build_dir/clock_trials_[pid].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  read_timing_setup
  set_propagated_clock [all_clocks]
  set port [get_ports $clock_port]
  set start [expr {([get_property $port arrival_min_rise] + [get_property $port arrival_max_rise]) / 2.0}]
  set values {}
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "clock trials: no arrival at [get_full_name $pin]"
    }
    lappend values [expr {($late + $early) / 2.0 - $start}]
  }
  if {![llength $values]} {
    error "clock trials: no register clock pin is timed"
  }
  return [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Buffers of the tree by level, the root at level 0
proc tree_levels {block port depth} {
  set levels {}
  set nets [list [[$block findBTerm $port] getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set cells {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend cells $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    lappend levels $cells
    set nets $next
  }
  return $levels
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock trials: no cell named $name"
  }
  return $master
}

set root [[lindex [[[$block findBTerm $clock_port] getNet] getITerms] 0] getInst]
set touched {}
set resized {}
set route 0
remove_fillers
global_route -start_incremental
lassign $words kind argument
switch -- $kind {
  none {}
  pin_buffer {
    set bpin [lindex [[$block findBTerm $clock_port] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - round(0.8 * $dbu)}]
    set y [expr {[[$block getCoreArea] yMin] + round(2.0 * $dbu)}]
    lassign [insert_before $block $argument eco_clock_trial [list [$root findITerm A]]] cell net new_net
    $new_net setSigType CLOCK
    $cell setLocation $x $y
    lappend touched $net $new_net
    set route 1
  }
  root_at_pin {
    set bpin [lindex [[$block findBTerm $clock_port] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    $root setLocation [expr {([$box xMin] + [$box xMax]) / 2 - round(1.0 * $dbu)}] \
      [expr {[[$block getCoreArea] yMin] + round(2.0 * $dbu)}]
    lappend touched [[$root findITerm A] getNet] [[$root findITerm Y] getNet]
    lappend resized [$root getName]
    set route 1
  }
  root {
    set master [master_of $argument]
    set same [expr {[$master getWidth] == [[$root getMaster] getWidth]}]
    $root swapMaster $master
    if {!$same} {
      lappend touched [[$root findITerm A] getNet] [[$root findITerm Y] getNet]
      lappend resized [$root getName]
      set route 1
    }
  }
  flavor {
    set chosen [split $argument ,]
    set levels [tree_levels $block $clock_port [expr {[tcl::mathfunc::max {*}$chosen] + 1}]]
    foreach level $chosen {
      foreach inst [lindex $levels $level] {
        set name [[$inst getMaster] getName]
        if {![regsub {_L$} $name _SL twin]} {
          error "clock trials: [$inst getName] is $name, not an LVT cell"
        }
        $inst swapMaster [master_of $twin]
      }
    }
  }
  default {
    error "clock trials: no trial named $kind"
  }
}
if {$route} {
  route_touched $block $touched $resized
  filler_placement $fill_cells
  global_connect
  set violations [route_violations $build_dir/reports/clock_trials_drc.rpt]
  if {$violations} {
    error "clock trials: $violations router violations after the trial $trial"
  }
}
lassign [alone_insertion] count mean least most
set line [format "%-34s mean %.1f ps, min %.1f ps, max %.1f ps, %d sinks" $trial $mean $least $most $count]
set out [open $report a]
puts $out $line
close $out
puts "clock trials: $line"
