=====================================
016 Spare cells in both levels
=====================================

Releases 1.0 to 1.2 carried no spare cells, so neither level could take a
functional fix in the metal layers alone. This run puts clusters of spare cells
into the base layers of both levels, measures what they cost against runs/015
(release 1.2), and decides where the ingress's credit table stands. Every figure
below is from the own checks and the sign-off on the layouts named, at SS
(0.63 V, 100 C) unless FF is named.

The slice signs off with its spares. The top with its spares does not close: on
every placement tried, the route past descriptor SRAM 1 failed, in global routing
or in detailed routing, and release 1.3 is not signed off (Left).

The spares
==========

``flow/spares.tcl`` places one cluster of the kit's spare mix (doc/plan.rst,
Spare cells) at each point of a level's grid at the start of the placement
stage, before the logic's first global placement, and fixes it there:

- slice: 39 clusters, 520 cells, 72.4 um2; a grid of six by five under the tag
  SRAMs and three clusters up each channel between the data SRAMs;
- top: 58 clusters, 774 cells, 107.9 um2; two rows of 13 in the south strip, a
  row of 12 in the north strip, four up each channel and each edge strip.

A cluster is two inverters, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, a
buffer, two ``SDFHx1`` flops and a tie cell, with an ``ICGx2`` clock gate in
every third cluster. Inputs are tied low by the cluster's tie cell, outputs are
open, each flop takes ``core_clk`` so that the tree gives it a leaf, and the
flops' scan pins are tied, so that the stitching, the reordering and the chain
checks pass them over. The gates and tie cells are ``dont_touch`` from their
insertion and the flops from the end of the tree stage.

Two faults came up on the first slice run. The tie nets were made
``dont_touch`` before their pins were joined, which the database refuses
(ODB-0373), and the scan reorder's clean-up of idle buffers went to remove the
spare inverters and buffers, whose outputs are open by design (ODB-0370 on the
``dont_touch`` inverter). Both are fixed in commit 3d6d12d: the nets are marked
once joined, and the clean-up passes over ``spare_*``.

The slice
=========

``signoff run signoff/psb_slice.toml --record`` on the slice of commit 014135d
gave **SIGNOFF PASS psb_slice** (28 checks) and wrote its figures into
``runs/signoff.csv`` (commit ba02038). A whole run before it, without
``--record``, passed every check but ``record``, whose setup slack had moved by
more than 2% of the period. No sign-off item needed an entry for the spares:
``structure``, ``equiv``, ``rtl``, ``gatesim``, ``lvs`` and ``slack`` passed with
them as they are drawn. The placed slice is still proved equal to its RTL by the
equivalence check of ``make test``.

.. list-table::
   :header-rows: 1

   * - Slice figure
     - runs/015, release run
     - runs/016, with spares
   * - sign-off setup at SS
     - +156.3 ps
     - +124.6 ps (``u_egress.read_pointer[0]`` to ``u_egress.count[2]``)
   * - sign-off hold at FF
     - +7.6 ps
     - +9.4 ps
   * - cell area (sign-off)
     - 7,154.7 um2
     - 7,237.8 um2, of it 72.4 um2 of spares
   * - utilization, routed
     - 54.35%
     - 54.69% (54% within one point)
   * - hold buffers, share of cell area
     - 4.60%
     - 4.81% (4,176 cells)
   * - SLVT share of cells
     - 0.94%
     - 0.97%
   * - power, steady window of the sustained workload
     - 52.16 mW
     - 52.35 mW
   * - wire length
     - 483,570 um
     - 487,436 um

The spare report of the slice (``scripts/spare_report.tcl``, run on the routed
slice of commit 014135d): 520 spare cells at every stage from placement to the
final layout, fixed and in place, ``dont_touch`` at the end; every input on its
cluster's tie cell, every output open, the 78 flops on clock leaves; 72.4 of
7,237.8 um2 (1.00%); the farthest of 41,663 other cells 16.8 um from a cluster.

The credit table
================

Try 1 held the credit table's limit store (2,048 registers behind 256 clock
gates) with a guide box where runs/015 had placed it, x 62 to 140 um and y 1 to
34 um in the south strip. Placement met its timing (worst setup +110.6 ps at
placement, +95.3 ps on runs/015), but the box kept every other cell out, the
limits' read multiplexers among them: 1,506 cells of other logic stood in the
middle channel at the tree stage (283 on runs/015) and 1,201 in the channel west
of slice 1 (285), and global routing stopped on an overflow of up to 183% at the
middle channel's mouth (307.8, 65.0 um), with 5% of the die over capacity. A
guide further west had failed the same way on runs/015.

From try 2 on, the table is free, as on runs/015, and the placement stage checks
its region instead: it stops where more than 1% of the table's registers and
clock gates stand outside the south strip (x 0.5 to 603.5 um, y 0.5 to
57.4 um). In try 2, 2 of 4,352 stand outside it, both limit registers at x
151.2 um, y 57.6 and 63.0 um, at the mouth of the channel west of slice 1. The
limits stand at x 81 to 144 um and y 3 to 35 um, the counters' four banks at x
347 to 474 um and y 1 to 34 um (5% to 95% of their registers).

The top
=======

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1
     - spares in both levels; a guide box over the credit table's limits
     - global routing overflowed, up to 183% at the middle channel's mouth
   * - 2
     - no guide; the placement stage checks the table's region
     - placed at +129.8 ps; routed with 24 violations, all at x 172 to 179 um;
       the closing stage left 16, with setup at -12.3 ps and hold at +11.1 ps
       (The top's last layout)
   * - 3
     - on try 2's database, the closing stage destroys the wires of the nets in
       the route's last violations and routes them again, three times
     - 28 nets gave 188 violations, then 178 nets 982 and 553 nets 1,470;
       stopped, and the change reverted
   * - 4
     - try 2 with the south strip's spares in 14 columns, clear of x 161 to
       165 um
     - global routing overflowed, up to 149% at (172.1, 39.9) um: 1,729 nets
       must cross x = 179 um, where the router counts 2,013 tracks
   * - 5
     - try 2 with the top's spares put into the placed logic after global
       placement, fixed, before legalizing
     - global routing overflowed, up to 353% at (176.7, 59.3) um: 1,993 nets
       must cross x = 179 um against 2,003 tracks
   * - 6
     - try 2 with a south strip of 62.1 um and a north strip of 10.8 um (the
       same die), the M6 and M8 straps 2.7 um up to stay on the slices' pitch
     - the placement stage stopped: 513 of the credit table's 4,352 registers
       (11.8%) stood in the middle channel, counters at x 301 to 304 um and y
       171 to 200 um, the fault of runs/013

Every miss stands at descriptor SRAM 1, x 171.3 to 179.7 um and y 21.8 to
55.4 um in the south strip. The SRAM blocks M2 to M4 over its height, so the
south strip's east-west wires pass it on M6 over it, or in the 21 um below it,
where the core's M5 strap pair at x 173.6 um stands; the router's last
violations of runs/015 stood at the same place (x 172 to 179 um, 29 after the
route, none after the closing stage). The plan's settings already name this
route: at a reserve of a quarter and 0.15 it came out 3 to 42 tracks short in
two runs of three. The nets that cross x = 179.7 um in the south strip at the
tree stage number 1,563 on runs/015, 1,529 in try 2 and 1,590 in try 4; the
fixed spares change where the placer puts the logic of the whole strip, and each
placement tried so far has left the route past SRAM 1 short. The demand does not
fall elsewhere along the strip: the nets that cross a vertical line through the
south strip number 1,411 to 1,654 at every x from 130 to 200 um in try 2 (1,489
to 1,649 on runs/015), since the buses run the strip's length, so moving SRAM 1
along the strip would not lower the demand past it.

The top's last layout
=====================

Try 2's closing stage was run twice on the same routed and windowed database.
The first run was stopped in its clock fixes, at setup -25.2 ps after eleven
repair rounds; the second ran to its end: 25 violations after the further
route, eleven repair rounds of which three were undone because they met new
violations and open connections there, and at the end 16 router violations,
setup -12.3 ps at SS and hold +11.1 ps on the flow's own extraction. The router
itself reported that the layout does not close (21 violations after 25 rounds:
"more room ... a larger die, or more layers"). The two runs' repair rounds
differed by 0.1 ps, since the closing stage's routing calls have time limits and
the machine was shared.

On that layout, the own checks (not a signed-off layout):

.. list-table::
   :header-rows: 1

   * - Top figure
     - runs/015, release run
     - runs/016, try 2
   * - routed cells, cell area
     - 55,349, 9,352.3 um2
     - 53,229, 9,189.6 um2, of it 107.9 um2 of spares
   * - hold buffers, share of cell area
     - 4.88% (5,644 cells)
     - 4.23% (5,044 cells)
   * - SLVT share of cells
     - 12.16%
     - 5.97%
   * - sinks of the top at SS after the window stage
     - 532.3 to 588.6 ps, port registers from 552.1 ps
     - 524.7 to 585.1 ps, port registers from 550.7 ps
   * - spares, share of cell area and farthest cell
     - none
     - 1.17%, 26.1 um (``clkbuf_4_4__f_core_clk`` at 277.9, 57.1 um)
   * - routing and window stages
     - 1,018 s and 942 s
     - 2,074 s and 2,389 s

The spare report is ``reports/spare_report_016.txt`` and the census
``reports/cell_census_016.txt``.

``signoff run signoff/psb_top.toml`` on this layout gave **SIGNOFF FAIL
psb_top**: 25 checks passed, among them ``structure``, ``equiv``, ``rtl``,
``gatesim``, ``clocks``, ``drc``, ``ir``, ``power`` (254.24 mW) and hold (+8.7 ps
at FF); five failed: ``routing`` (the 16 router violations at x 172 to 179 um),
``lvs`` (11 shorts at the same place), ``slack`` (setup -4.6 ps at SS, at
``u_gather.mesh_out_flit[131]``), ``electrical`` (slew over the 320 ps limit at
30 pins, worst 489 ps, on nets of the undone repair rounds) and ``record``
(setup slack -4.6 ps against +20.2 ps in the record). The excerpt is
``reports/psb_top_016.txt``.

Two settings were tried at placement only and changed nothing: a partial
placement blockage over x 158.5 to 184 um at 25% (the placer does not read a
blockage's density; the placement came out the same as try 2's), and
``-routability_driven`` on the timing-driven placement (the same placement
again, since the placer already runs with its routability mode).

Left
====

- **The top is not signed off with its spares, so release 1.3 is open.** Its
  cause is the route past descriptor SRAM 1, which every placement with the
  spares has left short (The top). A fix needs more room for the south strip's
  east-west wires past SRAM 1, which blocks M2 to M4 over 33.6 of the strip's
  57 um, rather than another placement of the same floorplan: for example a
  taller south strip with a shorter north strip, within the 153,000 um2
  outline, or the SRAM out of the strip's busiest part.
- Release 1.2, commit a322c30 (runs/015), stays the signed-off release.
- The slice's spare clusters on the outer columns of its grid (x 12 and 126 um)
  stand beside the placed logic rather than in it, since the grid follows the
  floorplan and not the placement; every cell still lies within 16.8 um of a
  cluster.
- The spare clock gates have their clock pin tied low; an ECO that uses one
  connects it to a leaf, and the flops it then gates join the tree there.
- The spare flops are clocked from the start, so they are sinks of the tree:
  78 in each slice and 116 at the top, 428 across the block.
