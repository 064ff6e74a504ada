# ASAP7 kit settings

# Kit folders
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours
# LVT comes first, so flops, clock buffers and tie cells are LVT; SLVT serves the late paths.
set vt_flavours {L SL}
set vt_names {L LVT SL SLVT}

# Liberty at one corner
# The standard cells come first because their units (ps, fF) govern the session.
proc kit_libs {corner} {
  global lib_dir vt_flavours vt_names
  set files {}
  foreach tag $vt_flavours {
    set vt [dict get $vt_names $tag]
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# SRAM views
# Each macro has typical Liberty only, so every corner reads the same file.
proc macro_libs {masters} {
  global lib_dir
  return [lmap master $masters { list $lib_dir/$master.lib }]
}
set sram_clock_pins {clk rclk wclk}
proc macro_lefs {masters} {
  global lef_dir
  return [lmap master $masters { list $lef_dir/$master.lef }]
}

# Technology and cell LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_flavours { list $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set site_name asap7sc7p5t
set row_height 0.27

# Wire values, extraction rules and routing tracks
set rc_script $platform_dir/setRC.tcl
set extraction_rules $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# The kit's layer values give M8 and M9 no resistance, which stops the drop analysis of
# a grid on them; these are the extraction rules' values.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Cell layouts and the GDS layer map
# The SRAM macros have no layout, and stay empty cells in a merged GDS.
set cell_gds [lmap tag $vt_flavours { list $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
set layer_map_tech $platform_dir/KLayout/asap7.lyt
set gds_empty_cells {fakeram.*|fakeregfile.*}

# Cells kept out of the netlist
# The fractional sizes follow the kit's own choice. DFFHQx4 has no scan twin, and the
# negative-edge, asynchronous and latch cells are not wanted from synthesis or repair.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
}

# Scan cells
# Each plain flop has a scan twin of the same drive; SDFH has QN only, like DFFHQN.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set lockup_latch DLLx1
set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_L

# Row fill
# Each flavour fills next to its own cells. Decaps go first and single-site fillers
# last, so that every gap in a row closes.
set fill_cells {}
foreach tag $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# Margins of the electrical repairs
# The sign-off read slews up to 21% over the limit (387 ps against 320) on the top's
# pop paths where the flow's repairs, on their own extraction, saw none over.
set repair_slew_margin 20
set repair_cap_margin 10

# Spare cells (flow/spares.tcl)
# One mix in every cluster, for the changes that the control logic would take after
# tape-out: inverters, NAND and NOR for enables and terms, an AOI and an OAI for a
# two-way select or a wider term, an XOR for a count or compare bit, a buffer, and two
# scan flops of the kind that the registers use, for a state or pipeline bit. Every
# few clusters add a clock gate of the kind that synthesis puts in. All are LVT, as
# the flops and most logic are, and all inputs are tied low by the cluster's tie cell.
set spare_mix {
  inv INVx2_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2 XOR2x2_ASAP7_75t_L 1
  buf BUFx2_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 2
}
set spare_clock_gate ICGx2_ASAP7_75t_L
set spare_gate_every 3
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_flop_clock_pin CLK
