# Stash slice settings

# Views
set level_macros {fakeram_256x128 fakeram7_64x28}
set block_views {}

# Floorplan
# Sized from the routed cells and 5,969 um2 of SRAMs at 54% utilization. The width is
# held by the SRAM pairs and the 5.4 um strap pitch, so the height takes the growth,
# in steps of 2.7 um.
set die_width 138.5
set die_height 178.2
set core_margin 0.54
set utilization_target 54
set cell_growth 1.10
set aspect_target 0.79

# Macros
# A slot is an edge and an offset in x and y from the core's edges, and an orientation.
# The data SRAMs stand in two facing pairs along the north edge: the west SRAM of a pair
# is mirrored so that its pins face the pair's logic channel. Each tag SRAM sits under a
# data SRAM, flush with its pin side, so the rows between them stay long enough for taps.
set macro_halo 2.0
set data_width 16.72
set data_height 84.0
set tag_width 14.63
set tag_height 6.0
set pair_channel 24.0
set tag_gap 1.08
set data_pair [expr {$data_width + $pair_channel}]
set tag_drop [expr {$data_height + $tag_gap}]
set tag_inset [expr {$data_width - $tag_width}]
set macro_slots [dict create]
dict set macro_slots fakeram_256x128 [list \
  [list left 0 top 0 MY] \
  [list left $data_pair top 0 R0] \
  [list right $data_pair top 0 MY] \
  [list right 0 top 0 R0]]
dict set macro_slots fakeram7_64x28 [list \
  [list left $tag_inset top $tag_drop MY] \
  [list left $data_pair top $tag_drop R0] \
  [list right $data_pair top $tag_drop MY] \
  [list right $tag_inset top $tag_drop R0]]

# Regions
# None: the placer closes a region to every other cell, and the pending table finds the
# south half by itself, between the push pins and the data SRAMs.
set place_regions {}

# Spare cells
# spares_built 0 builds the level without them; the clusters below then stand only as
# the plan of the spare release, which the top does not yet route (runs/016).
set spares_built 0
# Clusters over the logic region: a grid of six by five under the tag SRAMs, and three
# up each channel between the data SRAMs. At this pitch every cell lies within about
# 17 um of a cluster, and the spares take about 1% of the cell area.
set core_top [expr {$die_height - $core_margin}]
set logic_top [expr {$core_top - $tag_drop - $tag_height - $macro_halo}]
set channel_bottom [expr {$core_top - $tag_drop - $tag_height}]
set spare_clock_port core_clk
set spare_areas [list \
  [list $core_margin $core_margin [expr {$die_width - $core_margin}] $logic_top 6 5] \
  [list [expr {$core_margin + $data_width}] $channel_bottom [expr {$core_margin + $data_pair}] $core_top 1 3] \
  [list [expr {$core_margin + $data_pair + $data_width}] $channel_bottom \
    [expr {$die_width - $core_margin - $data_pair - $data_width}] $core_top 1 3] \
  [list [expr {$die_width - $core_margin - $data_pair}] $channel_bottom \
    [expr {$die_width - $core_margin - $data_width}] $core_top 1 3]]

# Pins
# Each group lists port patterns, a direction (any, input or output), an edge and a
# stretch of it in um. The reset and test pins stand beside the clock pin, nearest the
# top's own test pins. No pin stands over a macro that reaches the edge, nor within
# the margin beside it.
set pin_layers {horizontal M4 vertical M5}

# The top was laid out against the pins of release 1.2's slice. The floorplan puts the
# pins at those places from this list, and the groups below only made it.
set pin_places_file flow/psb_slice_pins.txt
set centre_x [expr {$die_width / 2}]
set clock_pin [list core_clk bottom $centre_x M5]
set pin_groups [list \
  [list {ld_*} any top 0 $die_width] \
  [list {psh_* snp_*} input bottom 4.0 [expr {$centre_x - 8.0}]] \
  [list {core_rst_n scan_* test_mode} any bottom [expr {$centre_x - 8.0}] [expr {$centre_x - 2.0}]] \
  [list {rsp_*} output bottom [expr {$centre_x + 2.0}] [expr {$die_width - 24.0}]] \
  [list {psh_slot_free psh_entry_free rsp_credit dsc_* evt_*} any bottom [expr {$die_width - 24.0}] [expr {$die_width - 4.0}]]]
set pin_keepout_margin 1.0

# Taps
set tap_distance 25

# Power grid
# M1 rails with M2 over them, then M5 and M6 straps. The M6 straps are the slice's
# supply pins for the top, whose M8 straps lie over them: VDD and VSS alternate every
# 2.7 um, on the same pitch and offset as the top's own M6, and the slice's origin sits
# on that pitch.
# The SRAMs' own grids put M5 straps every 1.08 um over their M4 supply pins and join
# them to M6. With the core's M5 straps alone, 5.4 um apart, a tag SRAM dropped 1.4%,
# against the slice's 0.8%.
# A strap is a layer, width, spacing, pitch and offset in um; a link joins two layers.
set grid_pin_layers {M6}
set rail_layers {M1 M2}
set rail_width 0.018
set core_straps {
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 2.412 5.4 1.0}
}
set core_links {{M1 M2} {M2 M5} {M5 M6}}
set macro_grids {
  {name sram cells {fakeram.*} halo 2.0 straps {{M5 0.12 0.072 1.08 0.3}} links {{M4 M5} {M5 M6}}}
}

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.62
set place_options {}
set place_padding {}
set setup_margin 20

# Scan
# Chains are stripes of equal count, each run in bands of the given height.
set scan_chains 8
set scan_port_offset 0
set scan_band 5.4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_port_clock core_clk
set sync_first_stage {*stage1*}
set block_chains 0

# Clock tree
# LVT buffers on M5 trunks. The slice states one insertion delay from its clock pin,
# which the top balances to: the mean at its registers at SS, as measured in its four
# places on the routed top (194.6 to 196.9 ps in runs/007). Its skew is a share of the
# 100 ps that both levels share.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew 30
set clock_max_slew 60
set clock_insertion_stated 196
# Drive each SRAM clock pin from a BUFx12f. A copy of the leaf buffer beside it clocked
# the SRAMs 1 to 7 ps after the latest register and 18 to 25 ps after the mean, so the
# SRAMs were the slice's latest sinks in the top's clock window.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# The hold margin leaves sign-off about 7 ps on the port inputs, where its timer read
# 7.5 ps less than the flow's, and flat timing reads a block's hold a few ps worse.
set hold_margin 15
# The closing stage repairs with less: its misses at 15 ps were 37 scan hops inside the
# slice at 11 to 15 ps at FF, for which it put in 972 buffers, and the ports have their
# margin from the earlier stages.
set eco_hold_margin 8

# Routing
# Global routing leaves a quarter of each layer to the detailed router's pin access and
# vias. The detailed router's result depends on its thread count, which stays fixed.
set route_adjustments {{M2-M6 0.25}}
set route_setup_margin 10
set route_threads 8

# Clock repair of the routed slice (flow/clock_eco.tcl)
# The tree's root buffer stands 86 um from the clock pin and drives 13 loads, and its
# stage takes 48 ps of the mean insertion at SS. Its SLVT twin, of the same outline and
# pins, takes about 9 ps less from every sink without moving a wire. Leaves that then
# arrive more than 8 ps before the mean, most of them those that hang on the root's own
# net, get a leaf buffer in front, so that the slice's earliest port registers keep the
# place in the top's clock window that the top's tree gives them.
set clock_eco_root_master BUFx12f_ASAP7_75t_SL
set clock_eco_leaf_early 8.0
set clock_eco_leaf_step 12.0
set clock_eco_leaf_buffers_max 2
set clock_eco_leaf_buffer BUFx4_ASAP7_75t_L
