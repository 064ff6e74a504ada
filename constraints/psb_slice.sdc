# Stash slice constraints

# Mode
if {![info exists sdc_mode]} {
  set sdc_mode func
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  }
}
if {$sdc_mode ni {func shift}} {
  error "psb_slice.sdc: no mode named $sdc_mode"
}
source /opt/signoff/sdc.tcl

# Objects that a constraint needs, never an empty list
proc needed {label objects} {
  if {![llength $objects]} {
    error "psb_slice.sdc: $label matches nothing"
  }
  return $objects
}

# core_clk
if {$sdc_mode eq "func"} {
  create_clock -name core_clk -period 1111 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
}
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Test controls
if {$sdc_mode eq "func"} {
  # Hold test_mode low: in functional operation the clock gates and synchronizers
  # never see their test bypass. scan_en stays free, so the scan enables keep their timing.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Hold scan_en and test_mode high: shift moves every chain with every clock gate open.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
# The slice's timing views are written without the drivers, because a view's arcs
# would carry them into the top a second time.
if {![info exists sdc_for_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% more, because their Liberty is typical only.
set sram_cells [needed "SRAM cells" [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Port groups
set south_inputs [needed "south inputs" [get_ports -filter "direction == input" {psh_* snp_* rsp_credit core_rst_n}]]
set south_outputs [needed "south outputs" [get_ports -filter "direction == output" {psh_* rsp_* dsc_* evt_*}]]
set load_inputs [needed "load inputs" [get_ports -filter "direction == input" ld_*]]
set load_outputs [needed "load outputs" [get_ports -filter "direction == output" ld_*]]
set test_inputs [needed "test inputs" [get_ports {scan_en scan_in*}]]
set test_outputs [needed "test outputs" [get_ports scan_out*]]
set outside [at_mean_arrival core_clk]

# South edge, from and to the south strip
# A south port's register in the top sits at most about 110 um away: the distributor
# stage under the slice pair is 82 um along the strip from this slice's centre, and the
# strip's registers lie up to 30 um below the slice edge. At SS that route costs about
# 55 ps of clock to output and 65 ps of buffered wire, so the top keeps 150 ps at each
# south port.
if {$sdc_mode eq "func"} {
  set south_budget 150
} else {
  set south_budget 4500
}
set_input_delay {*}$outside -max $south_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $south_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Load port, straight through the top from the consumer's pins
# The top's own budget at those pins is 445 ps, and the port buffer and 8 um of the north
# strip add about 25 ps on the way to this slice's north edge.
if {$sdc_mode eq "func"} {
  set load_budget 470
} else {
  set load_budget 4500
}
set_input_delay {*}$outside -max $load_budget $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs
set_output_delay {*}$outside -max $load_budget $load_outputs
set_output_delay {*}$outside -min 0 $load_outputs

# Scan ports
# The top's test pins get 30% of the period, and the route of about 250 um from the
# middle of the south edge to the outer slices takes the slice's share to half of it.
if {$sdc_mode eq "func"} {
  set test_budget 555
} else {
  set test_budget 4500
}
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
