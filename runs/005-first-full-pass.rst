=============================
005 First pass to routing
=============================

Both levels went through the clock tree and routing for the first time. Figures
are at SS with 5% OCV, hold is the worst of SS, TT and FF, and the run times are
with eight threads.

Slice
=====

The first tree (LVT buffers, skew bounded at 30 ps, clock wires estimated on M5,
SRAM clock pins taken off before the tree and hung on the nearest leaf after it)
needed 7,834 hold buffers. The chains had been stitched by location before the
tree, so 7,676 scan hops joined flops on different clock leaves, mostly line
buffers behind different clock gates. Reordering each chain leaf by leaf after
the tree cut those hops to 1,101 and the hold buffers to 2,530.

Routing then stopped on 260 pins of the tag SRAMs without access: the SRAMs stood
0.375 of a pitch off the M4 tracks. The floorplan now moves each macro by whole
rows and sites until its pins lie on their layer's tracks.

The first sign-off run of timing and layout (12.7 minutes) passed placement,
grid, macros, parasitics, slack (setup +157.6 ps, hold +5.5 ps), corners,
routing, power (51.0 mW), clocks and sdc, and failed two checks::

  electrical port_buffers: 37 ports meet logic with no buffer (ld_addr[10] ...)
  ir: drop/VDD 1.428% and drop/VSS 1.418% against 0.8%

Every tag SRAM read 1.1 to 1.4% of drop, because its M4 supply pins met only the
core's M5 straps 5.4 um apart. The SRAMs' macro grid now has its own M5 straps
every 1.08 um, and ports that meet logic get a buffer after stitching. A second
run of the two checks passed both: drop 0.743% (5.2 mV) and electrical 13 of 13.

A third run of timing and layout (16.6 minutes), on the slice with the SRAM grid
and port buffers, passed placement, grid, macros, parasitics, corners, slack
(setup +127 ps at SS, hold +0.2 ps at FF), routing, power (51.2 mW), ir, clocks
and sdc, and failed electrical again::

  electrical port_buffers: 40 ports meet logic with no buffer (ld_addr[10] ...)

The setup repairs after placement had taken the port buffers out, and the
sign-off read port-input hold 7.5 ps below the flow's. Port buffers are now
dont-touch and the slice repairs hold to 15 ps (commit 012f1a1). The rebuilt
slice reads setup +113.5 ps at SS and hold +10.5 ps at FF in the flow, with 0
router violations and a mean insertion of 209.8 ps at SS; no sign-off run of it
has been made yet. Two rebuilds from the same inputs gave 209.7 and 209.8 ps,
so the layout tool is not exactly repeatable at eight threads.

Top
===

The first global route of the top overflowed (GRT-0116), up to 374% of the
capacity, in the middle of the south strip and at the north ends of the
channels. Tries of the whole top to global route:

.. list-table::
   :header-rows: 1

   * - Try
     - South strip (um)
     - North strip (um)
     - Layer adjustment
     - Edges over adjusted capacity
     - Real overflow
   * - base
     - 54
     - 8
     - 0.25
     - 7,507
     - yes
   * - A
     - 64.8
     - 8
     - 0.25
     - 1,660
     - north strip
   * - B
     - 64.8
     - 13.5
     - 0.25
     - 1,267
     - none
   * - D
     - 64.8
     - 13.5
     - 0.25 on M2 and M3, 0.15 above
     - 225
     - none

Try D was taken. Repair on global routes then added 16,898 buffers against
crosstalk on 15,113 of the top's nets, over the slices, which no limit asks for,
and setup fell from
-82.4 to -293.6 ps; that repair is now off. With the tree's skew bound at 50 ps,
the top's registers sit at 382.6 to 433.7 ps at SS and the slices' clock pins at
175.0 to 191.9 ps, so the slices' own registers land at about 401 to 418 ps.

The last top run reached detailed routing with setup +9.9 ps and hold +7.4 ps and
409 router violations, 371 of them on M4 along the pin edge of the east
descriptor SRAM. The top is not clean yet, and no sign-off run of it has been
made. The floorplan check of the top stops on chain 35 after 2,410 flops: its
tracer follows buffers and inverters but not the clock inverter cell that repair
put on one scan path, while the clock tree stage traces all four top chains
whole (3,530 or 3,531 flops).

Own checks
==========

On the routed slice and top of this pass, the project's own scripts gave the
slice's insertion as 226.3 ps alone and 216.7 to 220.5 ps in its four places
against a stated 215 ps, flat insertion at most 472.6 ps and skew 71.5 ps, hold
buffers at 4.58% (slice) and 7.06% (top) of cell area, SLVT at 1.00% and 5.25%
of cells, and channels of 9.68 to 10.11 um. The routed slice is 55.09% full
against 54%. Flat timing could not run on the flow's own files, whose netlist
and parasitics name the buffered port nets apart; on a trial extraction it read
func setup -22.7 ps at SS and, against the cluster's 600 ps clock, input setup
-186.2 ps (``scan_en``) and output hold -150.9 ps (``mesh_out_flit``).
