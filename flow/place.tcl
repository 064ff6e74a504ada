# Global placement and repair

set stage place
source flow/open.tcl
read_db $build_dir/pdn.odb
tool_settings
read_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, for the chains
global_placement -density $place_density

# Scan chains, then the constraints again, since some name the chains' lockup latches
source flow/scan_stitch.tcl
global_connect
read_sdc constraints/$design.sdc

# Buffer each port that meets logic
# Ports that meet only registers, clock gates, buffers or a slice's pins keep their net:
# at the top a buffer on each consumer port would add about 950 cells to the north strip.
# The buffers are kept from the repairs, whose setup passes otherwise take them out.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
  set meets_logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(SDF|DFF|DLL|ICG|BUF|INV|TIE)} [$master getName]]} {
      set meets_logic 1
    }
  }
  if {!$meets_logic} continue
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$buffered"]
  set inner [odb::dbNet_create $block "port_net_$buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffered
}
puts "place: $buffered ports that meet logic buffered"

# Room beside the cells of crowded units
foreach padding $place_padding {
  lassign $padding pattern sites
  set padded [lmap inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    $inst getName
  }]
  if {![llength $padded]} {
    error "place: padding pattern $pattern matches no instance"
  }
  set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
  puts "place: [llength $padded] instances of $pattern padded by $sites sites"
}

# Timing-driven placement with the chains in
global_placement -timing_driven -density $place_density {*}$place_options

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Legal sites and supplies
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Timing at SS
set timing_report $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.rpt

# Cells by kind and flavour
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 latches 0 gates 0 buffers 0 taps 0 macros 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match SDF* $name]} {
    dict incr counts flops
  } elseif {[string match DLL* $name]} {
    dict incr counts latches
  } elseif {[string match ICG* $name]} {
    dict incr counts gates
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]
set summary [open $build_dir/reports/place_cells.rpt w]
foreach line [list \
  [format "cells             %7d" [dict get $counts cells]] \
  [format "  scan flops      %7d" [dict get $counts flops]] \
  [format "  lockup latches  %7d" [dict get $counts latches]] \
  [format "  clock gates     %7d" [dict get $counts gates]] \
  [format "  buffers         %7d" [dict get $counts buffers]] \
  [format "  SLVT            %7d (%.1f%%)" [dict get $counts slvt] $slvt_share] \
  [format "taps              %7d" [dict get $counts taps]] \
  [format "macros            %7d" [dict get $counts macros]] \
  [format "cell area         %9.1f um2" $cell_area] \
  [format "macro area        %9.1f um2" $macro_area] \
  [format "core area         %9.1f um2" $core_area] \
  [format "utilization       %9.1f %%" $utilization] \
  [format "worst setup slack %9.1f ps" [sta::worst_slack -max]] \
  [format "worst hold slack  %9.1f ps" [sta::worst_slack -min]]] {
  puts $line
  puts $summary $line
}
close $summary

# Stop on a gap in the constraints or an open supply pin
set setup_report $build_dir/reports/place_setup.rpt
check_setup -verbose > $setup_report
set report [open $setup_report]
set gaps [regexp -all -line {^Warning} [read $report]]
close $report
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts "flow checks: $gaps constraint warnings, [llength $open_supplies] open supply pins"
if {$gaps || [llength $open_supplies]} {
  error "place: $gaps constraint gaps (see $setup_report), open supply pins [lrange $open_supplies 0 5]"
}

# Checkpoint, layout for the sign-off's early check, and netlist
write_stage place
write_def $build_dir/$design.placed.def
write_verilog -remove_cells [list $tap_cell] $build_dir/$design.placed.v
