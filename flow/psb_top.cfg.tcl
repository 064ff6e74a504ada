# Top level settings

# Views
# The four slices are the routed slice's abstract and its timing view at each corner.
set level_macros {fakeregfile_128x64}
# Slice views: release 1.2's slice through the closing stage, the slice as built in the
# block repair stage after it and in every later step (flow/flow.mk)
set slice_views [file join [file dirname $build_dir] psb_slice abstract]
if {[info exists stage] && $stage in {floorplan pdn place cts route window eco}} {
  set slice_views [file join [file dirname $build_dir] base psb_slice abstract]
}
set block_eco 1
set block_views [list [dict create lef $slice_views/psb_slice.lef \
  libs [dict create SS $slice_views/psb_slice_SS.lib TT $slice_views/psb_slice_TT.lib FF $slice_views/psb_slice_FF.lib] \
  gds [file join [file dirname $build_dir] psb_slice final psb_slice.gds]]]

# Floorplan
# Four slices in a row along the north edge under a 13.5 um strip, 10 um channels and
# edge strips, and the south strip below them: 604 x 251.1 um for the slice's 138.5 x
# 178.2 um, within the 153,000 um2 outline.
# The north strip holds the consumer ports' buffers and the pop buffers. The south strip
# is 59.4 um, a multiple of the 5.4 um strap pitch, so that each slice's origin stays on
# the pitch of the M6 and M8 straps; the first full pass overflowed global routing in its
# middle at 54 um, when the per-consumer logic was pulled there too.
set slice_width 138.5
set slice_height 178.2
set north_strip 13.5
set edge_strip 10.0
set channel 10.0
set south_strip 59.4
set die_width [expr {2 * $edge_strip + 4 * $slice_width + 3 * $channel}]
set die_height [expr {$north_strip + $slice_height + $south_strip}]
set core_margin 0.54
set utilization_target {}

# Macros
# Slices west to east, all R0. Descriptor SRAM N stands under slice N, its pins facing
# west into the strip, at the end of the slice nearest the channel or edge strip that
# its consumer's pop path takes north: SRAMs 0 and 1 at the west end, SRAMs 2 and 3 at
# the east end. An SRAM leaves about 20 of the strip's 59.4 um to routes along it, so
# none stands between the slices' middle and the centre of the strip, where the buses
# cross: with SRAMs 0 and 1 at the east end, global routing overflowed by up to 150%
# beside them. No SRAM's pin edge lies under an M9 strap: at 120 um the pin edge of
# SRAM 3 lay under a VSS strap, and the router left 320 to 400 violations along that
# edge in each of three runs, and none with the SRAM 5.4 um to either side. Mirrored so
# that their pins faced east, SRAMs 0 and 1 left 844 violations along their pin edges.
set macro_halo 2.0
set ring_gap 4.0
set slice_pitch [expr {$slice_width + $channel}]
set slice_left [expr {$edge_strip - $core_margin}]
# Each descriptor SRAM's west edge, from the west edge of slice 0, in um
set ring_offsets {12.84 161.34 417.0 560.1}
set macro_slots [dict create]
dict set macro_slots psb_slice [lmap n {0 1 2 3} {
  list left [expr {$slice_left + $n * $slice_pitch}] bottom [expr {$south_strip - $core_margin}] R0
}]
dict set macro_slots fakeregfile_128x64 [lmap offset $ring_offsets {
  list left [expr {$slice_left + $offset}] top [expr {$north_strip + $slice_height + $ring_gap - $core_margin}] R0
}]

# Regions
# None: the pop buffers find the north strip by their ports. Held in regions of the
# north strip, the buffers' cells that meet the south strip were left at a region's
# corner, and the paths through them missed by up to 664 ps at placement.
set place_regions {}

# Guides
# The gather's entries for each slice stand in the south strip under that slice, near
# its response pins, so that only the shared mesh buses cross the middle of the strip.
# The credit counters stay by the ingress, which reads and counts in every bank in the
# cycle a push arrives: spread under the slices, those paths missed by 601 ps at
# placement. Each descriptor ring stays free to stand between its SRAM and its pop
# buffer in the north strip: held beside the SRAM, the pop count path missed by 641 ps.
# A guide holds its registers in its box through global placement alone (flow/place.tcl).
# Global placement keeps every other cell out of a box, so the boxes take the upper
# band of the strip and leave the lower band, by the mesh pins, to the shared logic:
# boxes the strip's full height pushed the credit counters out into the channels and the
# north strip. A guide is a name, a list of instance patterns and a box in um.
# Each slice's box of entries, from and to in um from the slice's west edge, clear of
# its descriptor SRAM
set entry_spans {{25.84 136.5} {25.84 136.5} {2.0 116.0} {2.0 110.6}}
set place_guides {}
foreach n {0 1 2 3} span $entry_spans {
  set x0 [expr {$edge_strip + $n * $slice_pitch}]
  lassign $span from to
  lappend place_guides [list entries$n [list "u_gather.gen_slice\\\[$n\\\].*"] \
    [expr {$x0 + $from}] 36.0 [expr {$x0 + $to}] [expr {$south_strip - 1.0}]]
}

# Spare cells
# spares_built 0 builds the level without them; the clusters below then stand only as
# the plan of the spare release, which the top does not yet route (runs/016).
set spares_built 0
# Clusters in every part of the die that holds the top's own cells: two rows of 13 in
# the south strip, a row of 12 in the north strip, and four up each channel and edge
# strip. At this pitch every cell lies within about 28 um of a cluster, and the spares
# take about 1% of the top's cell area. A cluster whose centre falls on a descriptor
# SRAM stands at the nearest free rows (flow/spares.tcl).
set spare_clock_port core_clk
set block_spare_maps [dict create psb_slice [file join [file dirname $build_dir] psb_slice final psb_slice_spares.txt]]
set slices_bottom $south_strip
set slices_top [expr {$south_strip + $slice_height}]
set spare_areas [list \
  [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$slices_bottom - $macro_halo}] 13 2] \
  [list $core_margin [expr {$slices_top + $macro_halo}] [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}] 12 1] \
  [list $core_margin $slices_bottom $edge_strip $slices_top 1 4] \
  [list [expr {$die_width - $edge_strip}] $slices_bottom [expr {$die_width - $core_margin}] $slices_top 1 4]]
foreach n {1 2 3} {
  set x0 [expr {$edge_strip + $n * $slice_pitch - $channel}]
  lappend spare_areas [list $x0 $slices_bottom [expr {$x0 + $channel}] $slices_top 1 4]
}

# The credit table (its limit store of 2,048 registers behind 256 clock gates, written
# from the register ring, and its 2,048 counters) stands in the south strip: the
# limits in the lower band under slice 0, between the ring's west ports and the
# ingress, and the counters' banks east of the mesh pins. Global placement puts it
# there by itself, as on runs/015; on runs/013, from a netlist a few nets apart, the
# limits went into the middle channel and the north strip, where their read paths
# cross a slice. A guide box over the limits' place (x 62 to 140 um, y 1 to 34 um)
# kept every other cell out of it, among them the limits' own read multiplexers, and
# pushed about 1,200 more cells into the middle channel, where global routing then
# overflowed by up to 183% (runs/016, try 1). So the placement stage checks the region
# instead, and stops where more than the given share of the table's registers and
# clock gates stand outside it: a name, a pattern, a box in um and a share in percent.
set place_zone_checks [list [list credit_table "u_ingress.u_table.*" \
  $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$south_strip - $macro_halo}] 1.0]]

# Pins
# Each consumer's load ports stand exactly above the slice pins they feed, with their
# buffers in the same columns in the north strip. Its pop ports stand at the end of its
# stretch by the channel or edge strip that its pop paths take north, over the slice's
# outer data SRAM, where no load pin stands: left among the load ports, they came 140 um
# from the channel, and a token path missed by 170 ps at placement.
set column_pins {{cons*_ld_* top M5}}
set column_buffer_band [list [expr {$die_height - $north_strip + 1.0}] [expr {$die_height - $core_margin - 2.0}]]

# Mesh and snoop ports stand in the middle of the south
# edge around the clock, with the reset and test pins beside it, each slice's scan bits
# under the outer end of that slice, and the ring pair west and east.
set pin_layers {horizontal M4 vertical M5}
set pin_keepout_margin 1.0
set centre_x [expr {$die_width / 2}]
set clock_pin [list core_clk bottom $centre_x M5]
set pin_groups {}
foreach n {0 1 2 3} {
  set x0 [expr {$edge_strip + $n * $slice_pitch}]
  set pop_x [expr {$n < 2 ? $x0 + 1.0 : $x0 + $slice_width - 17.0}]
  lappend pin_groups [list [list cons${n}_pop_*] any top $pop_x [expr {$pop_x + 16.0}]]
  set bits [lmap k {0 1 2 3 4 5 6 7} { expr {8 * $n + $k} }]
  set scan_x [expr {$n < 2 ? $x0 + 2.0 : $x0 + $slice_width - 12.0}]
  lappend pin_groups [list [concat [lmap bit $bits { list "scan_in\[$bit\]" }] [lmap bit $bits { list "scan_out\[$bit\]" }]] \
    any bottom $scan_x [expr {$scan_x + 10.0}]]
}
lappend pin_groups \
  [list {snoop_*} any bottom [expr {$centre_x - 130.0}] [expr {$centre_x - 102.0}]] \
  [list {mesh_in_*} any bottom [expr {$centre_x - 100.0}] [expr {$centre_x - 8.0}]] \
  [list {core_rst_n scan_en test_mode} any bottom [expr {$centre_x - 6.0}] [expr {$centre_x - 2.0}]] \
  [list {mesh_out_*} any bottom [expr {$centre_x + 3.0}] [expr {$centre_x + 95.0}]] \
  [list {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_out[32] scan_out[33] scan_out[34] scan_out[35]} \
    any bottom [expr {$centre_x + 97.0}] [expr {$centre_x + 110.0}]] \
  [list {ring_in_* ring_clk ring_rst_n} any left 60.0 [expr {$die_height - 60.0}]] \
  [list {ring_out_*} any right 60.0 [expr {$die_height - 60.0}]]

# Taps
set tap_distance 25

# Power grid
# M1 rails with M2 over them and M5 and M6 straps serve the strips and channels. M8
# straps lie over the M6 straps, the top's and the slices' supply pins alike, which
# share one pitch and offset. Both run east to west, so vertical M7 straps join them at
# their crossings; a stacked M6 to M8 connection drew a continuous M7 strip along each
# strap and V6 bar cuts 34 nm apart, against the deck's 640 nm width and 45 nm cut
# spacing. M7 otherwise carries signals. M9 crosses M8 over the whole die. The
# descriptor SRAMs get M5 straps over their M4 supply pins.
# The cut pitches keep V6 cuts 46 nm apart and the stacked vias above on 0.114 um.
set grid_pin_layers {M9}
set rail_layers {M1 M2}
set rail_width 0.018
set core_straps {
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 2.412 5.4 1.0}
  {M7 0.544 0.5 10.8 3.0}
  {M8 1.6 1.1 5.4 0.344}
  {M9 1.6 1.0 10.8 2.0}
}
set core_links {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8 0.114} {M8 M9 0.114}}
set macro_grids {
  {name slices cells {psb_slice} halo 0.0 straps {} links {{M6 M7 0.078}}}
  {name rings cells {fakeregfile.*} halo 2.0 straps {{M5 0.12 0.072 2.16 0.6}} links {{M4 M5} {M5 M6}}}
}

# Bumps
# The supplies enter through bumps of 16 um on the M9 straps, each rail's bumps 50 um
# apart and the two rails' rows 25 um apart in x. A bump feeds every strap of its net
# under it, at points 4 um apart along each strap.
set bump_layer M9
set bump_size 16.0
set bump_pitch 50.0
set bump_first {27.0 27.0}
set bump_point_step 4.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.50
set place_options {}

# Keep four free sites beside each pop buffer cell: packed to the density target, the
# pop buffers' own wires overfilled the north strip, where most of the router's
# violations stood (542 of 1,215 without padding, 268 of 435 with two sites, none with
# four).
set place_padding {{gen_consumer?*u_pop/* 4}}
set setup_margin 20

# Scan
# The top's own four chains use bits 32 to 35; bits 0 to 31 pass through the slices.
set scan_chains 4
set scan_port_offset 32
set scan_band 5.4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_port_clock core_clk
set sync_first_stage {*stage1*}
set block_chains 8

# Clock tree
# The slices' clock pins are sinks whose timing view carries their own insertion delay,
# so the tree balances the top's registers and descriptor SRAMs to the slices' registers.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 24
# The bound includes the reserve that the builder keeps for cells and routing, about
# 60 ps here: at 30 ps nothing was left for the tree itself, which then came out with
# 106 ps of skew, against 55 ps at a bound of 50.
set clock_max_skew 50
# Even out the tree once the descriptor SRAMs' clock pins are on it (flow/cts.tcl)
set clock_tree_even_out 1
# Each descriptor SRAM clock pin loads about 25 fF, twice a leaf cluster: behind a copy
# of a BUFx4 leaf it was the latest sink of the top, 18 ps after the latest register.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# The slices' clock pins get buffers in front of them until each slice's registers,
# its stated insertion behind the pin, meet the mean of the top's own (flow/cts.tcl):
# balanced by the timing view's latest internal arrival, their mean came 15 to 30 ps
# early, and the flat skew was 106.8 ps with the slices' registers the earliest sinks.
# A BUFx4 there added 35.6 ps, a step that left slice 3 about 25 ps after the others
# once routed.
set block_clock_balance 1
set block_clock_buffer BUFx6f_ASAP7_75t_L
# The delay of one buffer there, until the first one put in measures it
set block_clock_step 25.0
set block_clock_buffers_max 2
set block_clock_derate 1.05
set block_settings [open flow/psb_slice.cfg.tcl]
if {![regexp -line {^set clock_insertion_stated (\S+)} [read $block_settings] -> block_insertion_stated]} {
  error "psb_top.cfg.tcl: flow/psb_slice.cfg.tcl states no clock insertion"
}
close $block_settings
set clock_max_slew 60

# Early leaves raised to the bulk, and leaves with a high slew given a stronger cell
# (flow/cts.tcl)
# The tree as built spread the top's own leaves over 62 ps at placement, the port
# registers by the clock pin the earliest. Leaves more than 8 ps before the median get a
# buffer for each 12 ps they lack, three at most. Aimed at the 80th percentile in two
# rounds, the raised leaves lifted the aim by 25 ps and took 1,259 buffers. The slew aim,
# at SS, keeps the leaves about 20 ps under the 60 ps limit at TT for the routed wires.
set clock_leaf_share 0.5
set clock_leaf_tolerance 8.0
set clock_leaf_step 12.0
set clock_leaf_buffers_max 3
set clock_leaf_rounds 1
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set clock_leaf_slew_aim 52.0

# Delay on the common trunk to the cluster's balance point (flow/cts.tcl)
# The cluster balances its cores and mesh router to 600 ps at SS, and the block's sinks
# sit between 500 and 600 ps. The routed tree read 28 ps less than the estimate after
# the trunk (585.2 against 613.6 ps in runs/009), and the latest sinks stood about 48 ps
# after the mean, so the trunk aims the estimated mean at 580 ps.
set clock_trunk_target 580.0
set clock_trunk_step 15.0
set clock_trunk_buffer BUFx6f_ASAP7_75t_L
set clock_trunk_buffers_max 40
# The ring clock's registers meet the core clock's mean too, since the tester drives
# both clocks in step in shift and capture.
set clock_trunk_followers {ring_clk}
set hold_margin 10

# scan_en against the cluster's clock
# The closing stage reads scan_en 60 ps later than its budget: the cluster's clock comes
# 58.6 ps after the block's mean arrival at SS (runs/010), and the flat timing against
# it missed by 4.7 ps on the route to slice 3's scan enables, where the repair had left
# the path at its budget against the mean with about 54 ps to spare. Read in every
# repair stage from placement on, the margin moved the gather's read pointers at
# placement, and the top then missed setup by 43.3 ps (runs/012).
set scan_en_margin 60
set scan_en_margin_stages {eco}

# Output hold against the cluster's clock
# The closing stage and the block repair stage ask the core_clk outputs for 30 ps more
# hold than their budget, each against the slice views that it reads. With hold
# repaired on extracted wires alone, the flat timing against the cluster's clock read
# -6.7 ps of hold at FF on consumer 1's pop descriptor, whose register stood on an early
# leaf (runs/015); with the margin in the closing stage alone, +3.8 ps at FF on a load
# data output of slice 1 (runs/018).
set output_hold_margin 30
set output_hold_margin_stages {eco block_eco}

# Clock windows on the routed top (flow/clock_window.tcl)
# The cluster's windows at SS, by mean arrival: every sink between 500 and 600 ps, the
# port registers between 550 and 600 ps. The routed tree of runs/012 stood at a mean of
# 541.4 ps, its latest sink at 579.5 ps and 1,970 of the 2,204 port registers under
# 550 ps. A trunk buffer, about 15.5 ps at the tree stage, goes in where the latest sink
# leaves room for it. The moves aim the sinks under 590 ps, which leaves the cluster
# 10 ps of the cap, and reach past it only for a port register's floor.
set clock_window 1
set clock_window_sinks {500.0 600.0}
set clock_window_sink_aim 590.0
set clock_window_port_registers {550.0 600.0}
set clock_window_guard 4.0
set clock_window_trunk_aim 16.0
set clock_window_trunk_buffer BUFx6f_ASAP7_75t_L
# The placed slice's port registers stand from 184.5 ps behind its clock pin as the
# top's own timing gives the pin, and its latest sink 211.4 ps behind it, now that its
# SRAMs are clocked near its mean (the figures of runs/012 less what the slice alone
# moved). That leaves each slice's pin a window about 5 ps wide inside the guards. The
# sizes of the buffer that drives the pin run from the fastest to the slowest with the
# pin's load, 1 to 6 ps apart.
set clock_window_slice_port_offset 184.5
set clock_window_slice_latest_offset 211.4
set clock_window_slice_buffers {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_window_slice_rounds 5
set clock_window_slice_buffer_delay 14.0
# The top's own port registers are measured as the clock report measures them, so
# their floor keeps a smaller guard.
set clock_window_port_guard 1.5
set clock_window_leaf_buffer BUFx4_ASAP7_75t_L
set clock_window_leaf_step 12.0
set clock_window_leaf_rounds 3
# The top's own latest leaves stood up to 14 ps over 590 ps on the routed tree, and 12
# of the 13 latest stood behind a buffer that the tree stage had put in front of them
# on the placement estimate. Such a buffer is taken out; otherwise the leaf is sized up
# a step a round, and then the buffer that drives it. The trunk counts on these trims
# to give back up to 12 ps.
set clock_window_trim_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_window_trim_rounds 4
set clock_window_trim_reach 12.0

# Routing
# Global routing leaves a fifth of M2 and M3 to pin access, and a tenth of the upper
# layers, which carry the buses along the south strip: with a quarter and 0.15 the
# route past the descriptor SRAM under slice 1 came out 3 to 42 tracks short in two
# runs of three.
set route_adjustments {{M2-M3 0.20} {M4-M7 0.10}}
set route_setup_margin 10
# Leave hold to the closing stage, which repairs it on extracted wires. On the global
# routes the top read 40 ps of hold missing, and the repair there added 7,640 hold
# buffers, most of them in chains behind the slices' outputs.
set route_hold_repair 0
set route_threads 8

# Closing stage
# Targeted fixes on the routed top (flow/eco_fix.tcl): a buffer on each port that meets
# a slice pin with none, a hold buffer at each input path within 12 ps of hold, and a
# stronger launching flop for each path within the setup margin, all timed on the
# extracted wires. With the budgets read before extraction, the stage saw 10 ps of hold
# on mesh_out_ready where sign-off read -8.7 ps. At 15 ps, 94 hold buffers on the
# fanout of mesh_out_ready slowed its long paths into the gather by about 3 ps.
set eco_fixes 1
set eco_buffer_block_ports 1
set eco_input_hold_margin 12
# Each input path gets the smallest hold cell that covers what it lacks of the margin,
# by the cell's delay at FF with the early derate (the kit's Liberty at 0.72 fF and a
# 20 ps slew). With HB4xp67 on every path, the 193 paths that the clock windows brought
# within the margin took the top's hold buffers from 9.81% to 10.14% of its cell area.
set eco_hold_cells {
  {HB1xp67_ASAP7_75t_L 14.3}
  {HB2xp67_ASAP7_75t_L 21.8}
  {HB3xp67_ASAP7_75t_L 29.1}
  {HB4xp67_ASAP7_75t_L 37.3}
}
set eco_upsize_launch 1
# Repair on the routed top aims at 20 ps of setup, and its rounds go on for small gains:
# at 10 ps and with the usual rounds they ended 2.8 ps short of setup, the read pointers
# of the gather into its output registers the worst.
set eco_setup_margin 20
# Repair on the routed top kept 8 ps of hold in runs/013, as the slice's does. With the port
# registers at the window's floor, the input paths into them hold about 7 ps less at FF
# against budgets that count from the mean, and with 10 ps kept the top's hold buffers
# came to 10.01% of its cell area; sign-off read 7.1 ps of hold at FF on that layout.
# With hold repaired here alone, 12 ps kept leaves sign-off about 8 ps (runs/015).
set eco_hold_margin 12
set eco_close_narrow 1
# Clock fixes on the repaired top (flow/eco_clock.tcl), in two passes: a register that
# launches into a path within the setup margin moves to an earlier leaf of its own
# clock source within 30 um, and a leaf whose registers capture such paths gets buffers
# in front of it towards the mean arrival, both as far as the registers' other paths
# allow. Two read pointers of the gather stood on the latest leaves of the tree, beside
# descriptor SRAM 2, and their capturing registers behind the gather's output gate on
# early ones. The second pass takes the registers that the first pass's repair left as
# the worst: in the first, a read pointer's input path had no room yet.
set eco_clock_passes 2
set eco_earlier_clock_leaf 1
set eco_clock_leaf_radius 30
set eco_clock_leaf_sinks_max 30
set eco_clock_leaf_gain 10
set eco_later_clock_leaf 1
set eco_clock_raise_buffer BUFx4_ASAP7_75t_L
set eco_clock_raise_step 12.0
set eco_clock_raise_buffers_max 3
