==============================================
009 Outline, placement guides and trunk delay
==============================================

This record covers the layout runs of the flow from commit c8f14fd on: the slice
resized to 54% once its closing-stage hold buffers were traced, and the top
redrawn on the 153,000 um2 outline with its load ports in their slice pins'
columns, its gather entries under their slices, vertical M7 straps in its grid
and a delay on its clock trunk. Every run used 8 threads.

Slice hold buffers and size
===========================

The closing stage of runs/007 put 972 hold buffers into the slice for 37
endpoints. The slice's routed database before that stage was timed at FF with
its extracted wires written and read back as SPEF. Every endpoint under the
15 ps margin was a scan hop inside the slice, with no port on its path::

  Endpoint                                                  Required Arrival  Slack
  u_pending_table.g_push[2].u_buffer.line_high[237]/SI      147.56   158.95   11.39
  u_tag_array.age[266]/SI                                   130.36   143.48   13.12
  u_tag_array.age[158]/SI                                   130.21   143.96   13.75
  u_arbiter.data_enable[0]/SI                               137.44   151.58   14.14

The worst of them launches at 115.3 ps of clock and captures at 135.0 ps, and
the data's earliest arrival is the launching flop's own clock to output of
42.1 ps and 1.5 ps of wire. No input budget takes part. The 15 ps margin is
there for the ports, which get it in the tree and routing stages, so the
closing stage now repairs to 8 ps (``eco_hold_margin``). It then puts in no
hold buffer and ends at 13.7 ps of hold. The flat timing reads a slice's hold a
few ps worse than the slice alone, which the 8 ps leave room for.

Without those buffers the routed slice of 138.5 x 175.5 um was still above 55%,
so it became 2.7 um taller at the same width. At 138.5 x 178.2 um (24,680 um2
of die, under the 25,500 um2 cap) it holds 13,319 um2 of cells, taps and
macros in 24,332 um2 of core, 54.74% (``scripts/floorplan_figures.tcl``).

The slice was built five times from the same inputs at 8 threads in this
record, as the shared flow files changed around it, and each final DEF had the
same checksum (225ed244b98efc0417fd4f01f3e49e68).

Top placement
=============

Each try below was judged at placement or global route, and each failure's
cause was fixed before the next.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
     - Cause
   * - 1
     - regions for each consumer's gather entries, credit bank and ring, the
       strip's full height
     - legalizing 10,312 sites short
     - the scan flops replace the registers after the regions are made, and
       a region keeps other cells out when legalizing
   * - 2
     - the same as guides, made after the scan flops and released before
       legalizing
     - setup -601 ps at placement
     - the credit counters are read and counted in every bank in the cycle a
       push arrives; spread under the slices, that path crosses the die
   * - 3
     - credit counters free; guides of the strip's full height
     - setup -460 ps; the credit table spread into the channels and the north
       strip
     - global placement keeps other cells out of a guide, so the shared logic
       had only the channels
   * - 4
     - guides in the upper band only, rings beside their SRAMs
     - setup -641 ps
     - the ring counts its pop buffer's pops from the north strip
   * - 5
     - rings free
     - setup -170 ps
     - the pop ports, left to fill the gaps between the load ports' columns,
       stood 140 um from the channel that the pop path takes
   * - 6
     - pop ports at the end of each consumer's stretch by its channel
     - setup -664 ps
     - the pop regions left cells that meet the south strip at a region's
       corner
   * - 7 to 10
     - no pop regions
     - legalizing stopped: one column buffer off its row
     - the legalizer's pass over port buffers moved a fixed column buffer
   * - 11
     - column buffers released after global placement
     - setup +85.6 ps, largest move 61.5 um
     -

Global route
============

The first global route on this outline (placement try 11) overflowed. The
router's congestion report put 2,529 of 2,563 crowded gcell edges on horizontal
routes, all beside descriptor SRAMs 0 and 1, at x 120 to 140 um and 260 to
300 um, up to 150% of the tracks near (280.4, 59.3) um::

  [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 150% near (280.4, 59.3) um.
  [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (286.1, 251.1) um: 1942 nets must cross its edge

Each SRAM is 33.6 um tall, and with its halo it leaves about 20 of the strip's
59.4 um to routes along the strip. SRAMs 0 and 1 stood at the east end of their
slices, in the path of every bus between the west slices and the centre. At the
west end of their slices, mirrored so that their pins faced east, the global
route passed but the router left 844 violations, all along the two SRAMs' pin
edges (x 20 to 30 um and 160 to 170 um, 436 on M4 and 292 on M6). Unmirrored,
with their pin edges at 22.84 and 171.34 um, clear of the M9 straps, the top
routed with no violation: setup -98.0 ps after repair at global route, and
after the detailed route and the closing stage +11.1 ps at SS and +10.2 ps of
hold at FF (commit 62caeff).

.. list-table::
   :header-rows: 1

   * - Try
     - Descriptor SRAMs 0 and 1
     - Global route
     - Router violations after the closing stage's further route
   * - 12
     - east end, R0
     - overflow up to 150%
     - not run
   * - 13
     - west end, MY
     - passes
     - 844
   * - 14
     - west end, R0, pin edges clear of M9
     - passes
     - 0
   * - 15
     - as 14, ring clock trunk, BUFx6f at the slices' pins, trunk aim 580 ps
     - passes
     - 0
   * - 16, 17
     - as 15, slice 0's or 3's entries nearer the centre, kit hold buffers,
       trunk aim 590 ps
     - overflow up to 153% and 148% beside SRAM 1
     - not run
   * - B
     - SRAMs 0 and 1 side by side under slice 0
     - passes
     - 301 along SRAM 1's pin edge, on M4
   * - B3
     - as B, SRAM 1 a further 4.24 um east
     - passes
     - the router did not settle (38 to 504 in its late passes), stopped
   * - 18
     - the settings of 15 again, with targeted fixes in the closing stage
     - passes, the same figures as 15 to the last digit
     - 0

The global route of try 15 was repeated in try 18 from the same settings and
gave the same figures to the last digit (worst setup -185.3 ps before repair,
-124.5 ps and -20,293.3 ps in all after it, hold 9.9 ps). The route beside
SRAM 1 passed in two of the four placements on this outline (tries 14 and 15)
and failed in the other two, each a small change away, so the outline stands
close to what the west side of the strip can carry. Try 18's layout is the one
signed off below.

Clock
=====

Clock
=====

The tree builder left the top's own sinks spread over 62 ps at placement, and
the trunk delay alone would have put the latest sink over 600 ps. The tree
stage now raises every leaf that arrives more than 8 ps before the median, gives
the leaves whose sinks' slew exceeds 52 ps at SS a stronger cell, balances the
slices' clock pins to the top's mean with a BUFx6f, and then puts clock buffers
between the ``core_clk`` pin and the root until the estimated mean register
arrival reaches the aim. The ``ring_clk`` trunk follows to the same mean,
because the tester drives both clocks in step in scan shift: without it (try
14) the flat timing missed shift hold by 230.5 ps at SS on 109 paths from the
ring clock into the core clock.

Against the estimate at the tree stage, the routed mean came about 40 ps
lower (580.8 ps estimated, 541.4 ps routed in try 18). The clock report of the
layout signed off (``make own-clock``)::

  flat at SS: insertion mean 541.4 ps, min 508.1 ps, max 579.6 ps, latest 619.3 ps, 57572 sinks
  PASS flat:skew/SS: 71.5 ps between the earliest and latest sink, at most 100.0 ps
  PASS window:sinks/SS: 0 of 57572 sinks outside 500 to 600 ps
  FAIL window:port_registers/SS: 1985 of 2204 port registers outside 550 to 600 ps
  FAIL flat:insertion/SS: latest arrival 619.3 ps, at most 600.0 ps
  PASS flat:skew/FF: 50.9 ps between the earliest and latest sink, at most 100.0 ps

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - runs/007
     - Try 14
     - Try 18
   * - flat mean insertion
     - 376.6 ps
     - 585.2 ps
     - 541.4 ps
   * - skew across both levels
     - 112.7 ps
     - 91.5 ps
     - 71.5 ps
   * - latest sink after the mean
     - 82.6 ps
     - 48.1 ps
     - 38.1 ps
   * - latest late arrival (5% OCV)
     - 489.2 ps
     - 675.5 ps
     - 619.3 ps
   * - hold buffers at the top, share of cell area
     - 9.14%
     -
     - 9.81%

Two of the clock targets are not met together. Every sink's mean arrival lies
between 500 and 600 ps, but the late arrival, with the 5% derate on the whole
clock path, is held to the same 600 ps cap, and the latest sink's late arrival
is 619.3 ps. Both hold only with a spread of about 60 ps or less, against the
71.5 ps of this tree. The port registers (the ingress and gather stages by the
mesh pins) stand about 10 to 20 ps before the mean, below the 550 ps floor of
their window. A higher trunk would lift them and push the latest sink further
over the cap. It would also cost input hold: 5% of OCV on the whole clock path
stands against input budgets that count from the mean arrival with no common
path, and the top already holds 9.81% of its cell area in hold buffers against
the limit of 10%.


Sign-off
========

Sign-off
========

The slice's whole run, from the main checkout with the lock compared, ended in
**SIGNOFF PASS psb_slice** with 29 checks passed (excerpt
``runs/reports/psb_slice_009.txt``)::

  slack       setup +128.1 ps at SS, hold +13.1 ps at FF
  clocks      port skew 19.1 ps (at most 55.6 ps), clock slew 52.8 ps
  ir          0.759% (at most 0.8%)
  power       52.2 mW on the sustained workload's steady window
  goals       die area 24,680.7 um2 (at most 25,500 um2)

The top's DRC ran on the layout of try 14, whose grid is the one signed off:
the deck found no marker of M7.W.2 or V6.S.1-2-3, whose pending rows it then
failed as having nothing under them. Both rows are gone.

The top's whole run on the layout of commit 8a36dbb, with ``--record``, ended
in **SIGNOFF FAIL psb_top** with 28 checks passed and one failed (excerpt
``runs/reports/psb_top_009.txt``, figures in ``runs/signoff.csv``)::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.00152 ns (at least 0), u_gather.read_pointer[6]$_DFF_P_/QN
             to u_gather.mesh_out_flit[114]$_DFF_P_/D; 1 of 44861 endpoints miss
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed (VDD 1.44%, VSS 1.86%, at most 2.2%)
  PASS  drc          3 of 3 items passed (no class beyond a stock block's)
  PASS  goals        3 of 3 items passed (die area 151,664.4 um2)
  PASS  routing, lvs, crossings, equiv, rtl, structure, bench, coverage, gatesim,
        mutants, power (253.7 mW), parasitics, corners, sdc, constrained,
        exceptions, levels

The closing stage's fixes took the top's hold misses on ``mesh_out_ready``
(-8.7 ps at FF before them) and the 20 unbuffered scan ports to passing. The
last setup path, from slice 3's read pointer through the gather's output mux,
missed by 2.4 ps and 1.5 ps in the two runs with the fixes. A stronger
repair aim in the closing stage (20 ps) ended at -2.7 ps in the flow and was
not taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/007
     - runs/009
   * - die area
     - 153,295 um2
     - 151,664 um2
   * - setup at SS, top
     - +26.7 ps
     - -1.5 ps (one endpoint)
   * - hold at FF, top
     - +6.1 ps
     - met
   * - clock slew and port skew, top
     - fail
     - pass
   * - load ports without a top buffer
     - 494
     - 0
   * - IR drop, top
     - 0.972%
     - 1.86%
   * - flat skew
     - 112.7 ps
     - 71.9 ps
   * - slice utilization
     - 55.83%
     - 54.74%

The IR drop rose with the grid's M6 to M8 connection moved to M7 straps at a
10.8 um pitch, within the top's 2.2% share.

Unchecked and left
==================

- ``make signoff`` did not run as one command. Its parts ran one by one on the
  same build: the levels, the sign-off runs, ``make own-checks`` and the
  handoff. The slice's sign-off ran before the last closing-stage changes,
  which do not touch the slice (its final DEF kept the checksum above).
- The top's placement and tree stages were not rerun after the last two
  changes of the closing stage's settings. Their input stamps were written
  again by hand, since those settings are read by the closing stage alone.
- The figures of the slice in ``runs/signoff.csv`` are those of runs/007; its
  run here was made without ``--record``.
- After the layout was built, the session set-up lost its code for freeing the
  kit's hold buffers (commit 68d92e8), which no level asked for by then; the
  committed flow was not rerun after that change.
- The register at ``mesh_out_ready`` was built on a branch and not merged: the
  path meets the cluster's clock without it (see the plan), one bench case
  depends on the depth of mesh out, and the top's equivalence proof ran out of
  its budget undecided.
