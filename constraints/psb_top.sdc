# Top level constraints

# Mode
if {![info exists sdc_mode]} {
  set sdc_mode func
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  }
}
if {$sdc_mode ni {func shift}} {
  error "psb_top.sdc: no mode named $sdc_mode"
}
source /opt/signoff/sdc.tcl

# Objects that a constraint needs, never an empty list
proc needed {label objects} {
  if {![llength $objects]} {
    error "psb_top.sdc: $label matches nothing"
  }
  return $objects
}

# core_clk and ring_clk
# In shift both ports carry the tester's 10 ns clock, and the chains cross between the
# two only through lockup latches.
if {$sdc_mode eq "func"} {
  create_clock -name core_clk -period 1111 [get_ports core_clk]
  create_clock -name ring_clk -period 5000 [get_ports ring_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 33 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]

# Test controls
if {$sdc_mode eq "func"} {
  # Hold test_mode low: in functional operation the clock gates and synchronizers
  # never see their test bypass. scan_en stays free, so the scan enables keep their timing.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Hold scan_en and test_mode high: shift moves every chain with every clock gate open
  # and the reset synchronizers bypassed.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the descriptor SRAMs by 10% more, because their Liberty is typical only.
set sram_cells [needed "descriptor SRAM cells" [get_lib_cells */fakeregfile_128x64]]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Port groups
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set mesh_inputs [needed "mesh inputs" [get_ports -filter "direction == input" mesh_*]]
set mesh_outputs [needed "mesh outputs" [get_ports -filter "direction == output" mesh_*]]
set snoop_inputs [needed "snoop inputs" [get_ports -filter "direction == input" snoop_*]]
set snoop_outputs [needed "snoop outputs" [get_ports -filter "direction == output" snoop_*]]
set consumer_inputs [needed "consumer inputs" [get_ports -filter "direction == input" cons*]]
set consumer_outputs [needed "consumer outputs" [get_ports -filter "direction == output" cons*]]
set ring_inputs [needed "ring inputs" [get_ports -filter "direction == input" {ring_in_* ring_out_*}]]
set ring_outputs [needed "ring outputs" [get_ports -filter "direction == output" {ring_in_* ring_out_*}]]
set test_inputs [needed "test inputs" [get_ports {scan_en scan_in*}]]
set test_outputs [needed "test outputs" [get_ports scan_out*]]

# Mesh, snoop and consumer ports on core_clk
if {$sdc_mode eq "func"} {
  set mesh_budget 555
  set snoop_budget 500
  set consumer_budget 445
} else {
  set mesh_budget 4000
  set snoop_budget 4000
  set consumer_budget 4000
}
set_input_delay {*}$core_outside -max $mesh_budget $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max $mesh_budget $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs
set_input_delay {*}$core_outside -max $snoop_budget $snoop_inputs
set_input_delay {*}$core_outside -min 0 $snoop_inputs
set_output_delay {*}$core_outside -max $snoop_budget $snoop_outputs
set_output_delay {*}$core_outside -min 0 $snoop_outputs
set_input_delay {*}$core_outside -max $consumer_budget $consumer_inputs
set_input_delay {*}$core_outside -min 0 $consumer_inputs
set_output_delay {*}$core_outside -max $consumer_budget $consumer_outputs
set_output_delay {*}$core_outside -min 0 $consumer_outputs

# The layout stages that the level's settings name (flow/open.tcl) ask the core_clk
# outputs for layout_output_hold_margin more hold, in ps. A cluster register that
# captures an output is clocked at the balance point, which stands about 20 ps after the
# block's mean arrival at FF and 32 ps at SS, so an output needs that much more hold
# against it than against the mean. Sign-off, synthesis, the final report and the views
# read the budgets above.
if {$sdc_mode eq "func" && [info exists ::layout_output_hold_margin]} {
  set_output_delay {*}$core_outside -min [expr {-$::layout_output_hold_margin}] \
    [concat $mesh_outputs $snoop_outputs $consumer_outputs]
}

# Register ring ports on ring_clk
if {$sdc_mode eq "func"} {
  set ring_budget 2000
} else {
  set ring_budget 4000
}
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports on core_clk
# In func they get 30% of the period, so that scan_en can still reach the far slices'
# scan_en pins, which take it at half the period.
if {$sdc_mode eq "func"} {
  set test_budget 333
} else {
  set test_budget 4000
}
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
# The layout stages that the level's settings name (flow/open.tcl) take scan_en later
# by layout_scan_en_margin, in ps. The cluster's clock comes about 60 ps after the
# block's mean arrival at SS, so scan_en reaches the slices' scan enables that much
# later against it, on the block's longest input route, to the outer slices. Sign-off,
# synthesis, the final report and the views read the budget above.
if {$sdc_mode eq "func" && [info exists ::layout_scan_en_margin]} {
  set_input_delay {*}$core_outside -max [expr {$test_budget + $::layout_scan_en_margin}] [get_ports scan_en]
}
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# Bound scan_en into the ring node's flops: it is timed from core_clk, and in func it
# changes only while the clocks stand, so a ring_clk flop needs it within a core period.
# The bound counts from core_clk's edge at the pins, before the input's 333 ps budget
# and the latency of the register that the budget is measured from (about 0.55 ns at
# SS), which the bound does not leave out; 2 ns then leave its buffer tree about a core
# period.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
# Drop hold there: the ring_clk flops take scan_en at any time while it is steady.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]

# Reset pins
# In shift the tester drives both resets in step with its clock, through the synchronizer
# bypass, so they are timed as inputs of their own clocks there.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
  set_input_delay {*}$ring_outside -max 4000 [get_ports ring_rst_n]
  set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
}

# Synchronizer first stages and FIFO words of each clock
# Every path between the two clocks ends at a two-flop synchronizer's first stage, but
# for the words of the register ring's two bisynchronous FIFOs.
proc named {cells pattern} {
  set found {}
  foreach cell $cells {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
set core_stages [needed "core_clk synchronizers" [named [all_registers -clock core_clk -cells] *stage1*]]
set ring_stages [needed "ring_clk synchronizers" [named [all_registers -clock ring_clk -cells] *stage1*]]
set core_words [needed "FIFO words written on core_clk" [named [all_registers -clock core_clk -cells] *_fifo.memory*]]
set ring_words [needed "FIFO words written on ring_clk" [named [all_registers -clock ring_clk -cells] *_fifo.memory*]]

# Asynchronous reset pins
# Each reset pin meets its two-flop synchronizers, one in each clock, and nothing else
# while test_mode is low.
if {$sdc_mode eq "func"} {
  # Give the reset pins an arrival at their own clock's edge, so that every tool sees
  # them as constrained; the bound below then times them.
  set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
  set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

  # Bound the reset pins' wires to the synchronizers, which take any arrival.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to [concat $core_stages $ring_stages]

  # Drop hold on the reset pins: the synchronizers resolve an edge at any time.
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}] -to [concat $core_stages $ring_stages]
}

# Clock crossings
# Requests cross from ring_clk to core_clk and responses back. Gray pointers, clear and
# hold flags and the resets pass synchronizers; each bound keeps the bits of a pointer
# within one core_clk period of each other. A FIFO word is read only once the pointer
# that announces it has passed its synchronizer, two cycles of the reading clock later.
foreach {from to stages words} [list ring_clk core_clk $core_stages $ring_words core_clk ring_clk $ring_stages $core_words] {
  # Bound every path from the other clock into this clock's synchronizers.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to $stages
  # Drop hold there: a synchronizer takes its input at any time.
  set_false_path -hold -from [get_clocks $from] -to $stages

  # Bound the FIFO words written on the other clock to this clock's flops.
  set_max_delay 1000 -ignore_clock_latency -from $words -to [get_clocks $to]
  # Drop hold on those words: a word holds still from its write until its pointer is seen.
  set_false_path -hold -from $words -to [get_clocks $to]
}

# Reset pins into the synchronizers in shift
# There each reset pin is an input of its own clock with 4 ns of input delay, and the
# crossing bound above, which counts from that clock, would leave its wire to the other
# clock's synchronizer less than nothing. The bypass replaces those synchronizers'
# outputs in shift, so the wire gets the same 1 ns past the pin's arrival.
if {$sdc_mode eq "shift"} {
  set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to [concat $core_stages $ring_stages]
  # Drop hold there in shift: scan_en is 1 by case analysis, so each first stage takes
  # its chain input and not the pin. The scan shift simulation of the routed netlists
  # (make own-scan) shows every flop on every chain taking its chain input in shift.
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}] -to [concat $core_stages $ring_stages]
}

# Scan paths between the clocks
# A chain passes between the clocks only through a lockup latch. In func that path
# carries data only while scan_en is high, which never happens at the functional clocks;
# shift times it with both clocks in step.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {$sdc_mode eq "func" && [llength $lockup_outputs]} {
  # Bound the lockup latches' outputs into the other clock's flops in func.
  set_max_delay 1000 -ignore_clock_latency -through $lockup_outputs
  # Drop hold there in func, where the two clocks have no common edge.
  set_false_path -hold -through $lockup_outputs
}
