# Final layout, netlist, parasitics and reports

set stage final
set corners {SS TT FF}
source flow/open.tcl
# The level's closed database, which the build names (FINAL_START in flow/flow.mk)
read_db $::env(START_DB)
tool_settings
set ::clock_tree_built 1
read_timing_setup
set final_dir $build_dir/final
file mkdir $final_dir

# Name each port's net as its port
# A buffered port leaves its old name on the net inside the buffer, and the netlist
# writer names the port's net after the port, so that the layout, the netlist and the
# parasitics would name the two nets apart; a reader that joins a pin to the net of its
# name would also join the buffer's input to its output. The inner net takes the port
# net's old name.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  if {[llength [$net getBTerms]] != 1} {
    error "final: net [$net getName] joins several ports, and can take the name of one alone"
  }
  set old_name [$net getName]
  set inner [$block findNet $name]
  if {$inner ne "NULL"} {
    $inner rename "${old_name}_rename"
  }
  $net rename $name
  if {$inner ne "NULL"} {
    $inner rename $old_name
  }
  incr renamed
}
puts "final: $renamed port nets named as their ports"

# Parasitics of the routed wires
extract_parasitics -ext_model_file $extraction_rules {*}$extraction_options
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef

# Read the constraints again on the extracted wires
# The port budgets count from the register nearest the mean arrival, which the
# constraints pick when they are read: picked before extraction, the top's report at FF
# read input hold 9.7 ps worse than the closing stage had left it.
read_timing_setup

# Timing at each corner
set timing_report $build_dir/reports/final_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.rpt
set summary [open $build_dir/reports/final_summary.rpt w]
proc summary_line {line} {
  global summary
  puts $line
  puts $summary $line
}
foreach lib_corner $corners {
  summary_line [format "%s: worst setup %7.1f ps, total %9.1f ps, worst hold %7.1f ps" $lib_corner \
    [worst_slack -max -corner $lib_corner] [total_negative_slack -max -corner $lib_corner] \
    [worst_slack -min -corner $lib_corner]]
}

# Clock insertion and skew at each corner
# Insertion counts from the level's clock pin to the registers; macros count by their
# pins, and a hardened block also by the delay inside it that its timing view gives.
set clock_report $build_dir/reports/final_clock.rpt
set report [open $clock_report w]
close $report
foreach lib_corner $corners {
  report_clock_latency -corner $lib_corner -include_internal_latency -digits 1 >> $clock_report
  report_clock_skew -corner $lib_corner -digits 1 >> $clock_report
  report_clock_skew -hold -corner $lib_corner -digits 1 >> $clock_report
  foreach clock [all_clocks] {
    summary_line [format "%s %s: mean insertion at the registers %.1f ps" $lib_corner [get_name $clock] \
      [mean_clock_arrival [get_name $clock] $lib_corner]]
  }
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    summary_line [format "clock pin %s: latest arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
if {[info exists clock_insertion_stated]} {
  summary_line [format "stated insertion %.1f ps" $clock_insertion_stated]
}

# Scan enable tree
set enable_cells 0
set widest 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
      incr enable_cells
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
summary_line "scan enable tree: $enable_cells buffers and inverters, at most $widest pins on a net"
close $summary

# Static drop at TT, a first look ahead of the sign-off's
# The top is fed from its bumps, a model of the bump array; a slice from the straps
# that carry its supply pins.
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
if {[info exists bump_pitch]} {
  set_pdnsim_source_settings -bump_dx [expr {round($bump_pitch / 2)}] -bump_dy [expr {round($bump_pitch)}] \
    -bump_size [expr {round($bump_size)}] -bump_interval 2
  set source_type BUMPS
} else {
  set source_type STRAPS
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner TT -source_type $source_type \
    -voltage_file $build_dir/reports/final_drop_$net.csv
}

# Layout and netlist
write_def $final_dir/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final_dir/$design.v

# Spare map, with the hardened blocks' spares at their places
source flow/spare_map.tcl

# Inputs of the GDS merge
set manifest [open $final_dir/$design.gds_inputs w]
puts $manifest "tech $layer_map_tech"
foreach lef [concat [list $tech_lef] $cell_lefs [macro_lefs $level_macros] [lmap view $block_views { dict get $view lef }]] {
  puts $manifest "lef $lef"
}
foreach gds [concat $cell_gds [lmap view $block_views { dict get $view gds }]] {
  puts $manifest "gds $gds"
}
puts $manifest "empty $gds_empty_cells"
close $manifest
puts "wrote $final_dir/$design.def, $design.v, $design.spef and $design.gds_inputs"
