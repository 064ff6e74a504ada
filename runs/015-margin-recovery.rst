=====================================
015 Margin recovery at the top
=====================================

Release 1.1 (runs/013) was signed off with the top's hold buffers at 9.97% of its
cell area against a limit of 10%, its latest sink 3.6 ps under the 600 ps cap and
5.1 ps of hold at FF in sign-off. This run traces where the top's cells come from,
removes the hold buffers that came from the global-route estimate, and brings the
clock inside 590 ps. Every figure below is from the own checks and the
sign-off on the layouts named, at SS (0.63 V, 100 C) unless FF is named.

Cells added after placement
===========================

``make census-top`` counts each stage's database by purpose
(``scripts/cell_census.tcl``). The census of runs/013, counted from the databases
of its release build, is ``reports/cell_census_013.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added
     - Of them hold buffers
     - Clock tree buffers
     - Setup, slew and load repair
   * - tree (``cts``)
     - 4,588
     - 3,707
     - 795
     - 101
   * - routing (``route``)
     - 10,343
     - 7,918
     - 0
     - 2,426
   * - clock windows (``window``)
     - 68
     - 0
     - 68
     - 0
   * - closing stage (``eco``)
     - 396
     - 344
     - 0
     - 32, and 20 port buffers

The top had 46,847 cells placed and 62,242 routed. Of the 11,969 hold buffers,
4,411 hang behind the slices' outputs, 3,271 behind the top's own registers, 1,750
behind input ports and 2,537 behind other logic (a chain counts by the cell that
starts it).

The routing stage repaired hold on the global routes. There the estimate read
-40.1 ps of hold and -185.3 ps of setup, and the repair put 7,640 hold buffers on
1,078 endpoints, about seven a path. The estimate was far from the extracted
wires: on the same layout the closing stage ended with +20 ps of setup. A try on
the routed top of runs/013 that left hold to the closing stage alone (try 1 below)
found 184 endpoints short of hold there and gave them 175 buffers.

The tree stage repaired hold on the placement estimate, after the budgets of the
inputs had been counted from the mean arrival with no delay outside. 1,611 of its
3,707 hold buffers sit behind input ports. The derivation of a minimum input budget
(the integration guide, Port budgets) gives 20 ps: the cluster's launching register
stands at the balance point, never before the block's mean arrival, and no flop of
the kit has a clock to output under 21.1 ps at FF with the early derate. With it,
the tree stage of try 5 gave 1,519 hold buffers behind input ports. The
specification's port limits, however, hold every input's minimum budget at 0 ps
or less. The sign-off's ``sdc`` check failed the 20 ps in the early check of the
placed top::

  fail input_delay/func: ... mesh_in_flit[0], mesh_in_flit[100], mesh_in_flit[101]
    and 317 more: [0.02, 0.555] ns as written at SS (min at most 0, max at least 0.555)

so the budget went back to 0 ps (try 7), and the derivation stays in the
integration guide for the cluster's own timing.

The slice's SRAMs were its latest sinks. Each SRAM clock pin hung on a copy of the
leaf buffer beside it and came 233.5 to 239.0 ps after the slice's pin, 18 to 25 ps
after its mean (214.3 ps), where its latest register stood at 231.7 ps. Each now
has a ``BUFx12f`` of its own and comes at 199.2 to 210.3 ps. Their input paths
needed hold buffers against the late clock, so the slice's hold buffers fell from
5.85% to 4.60% of its cell area. Its sign-off setup rose from +128.1 to +156.3 ps
and its hold at FF fell from +13.1 to +7.6 ps, within the 22.2 ps (2% of the
period) that the release allows.

The middle channel
==================

On runs/013 the cells in the middle channel and over the inner ends of slices 1
and 2 in the north strip were mostly the ingress's credit-limit table
(``u_ingress.u_table``, 2,048 registers and 256 clock gates) with its read
multiplexer. The channel held 2,143 cells and the north strip's centre 3,603, of
which 1,454 and 1,444 were the table's named cells; the north strip also held 833
hold buffers, 742 of them between slice 1's and slice 2's load pins and their port
buffers. The vertical bundle in the channel was 35 mm of wire, about four fifths
of it the table's read and write nets, gate enables and clocks, and most of the
rest the push distributor's registers at its south end.

Placement took the table there because the gather's guides take the upper band of
the south strip and leave a gap only at x 295 to 309 um, under the channel. A first
global placement of runs/013 without the guides kept all of the table's cells in
the south strip, at x 119 to 157 um. Try 6 below held the table in the lower band
west of the ingress (x 50 to 150 um, y 2 to 34 um), where the strip stood 2% full.
Global routing then failed: 4,652 nets had to cross x = 147.6 um, where the router
counts 3,152 tracks, and demand reached 2,827% near (145.9, 59.3) um.

The layouts of tries 2 to 7 were placed from a synthesized netlist that differs
from runs/013's in a few nets, and their table stands in the lower band of the south
strip (x 73 to 472 um, y 1 to 40 um) with no guide. The middle channel holds 551
cells in its lower 65 um on try 7, 260 of them the push distributor's registers
(192 of push data), and the north strip's centre holds the load ports' 172
buffers and 14 repair and hold cells. doc/plan.rst (Floorplan, Channels and strips) now says what
the channel holds and why, and ``doc/images/psb_top_placed_channels.png`` and
``psb_top_routed_channels.png`` show slices 1 and 2 with the channels and the north
strip beside them.

Fixes
=====

.. list-table::
   :header-rows: 1

   * - Change
     - Cause it removes
   * - no hold repair on the global routes; hold repaired on extracted wires in the
       closing stage, after the clock windows
     - 7,640 hold buffers from the global-route estimate, and the hold that the window
       stage's moves cost after the repair
   * - minimum input budget of 20 ps on the ``mesh_*``, ``snoop_*`` and ``cons*``
       inputs, derived from the cluster's clock (tries 1 to 5 only; withdrawn,
       see below)
     - hold buffers on input paths for a launch that no cluster register makes
   * - each slice SRAM clock pin driven by a ``BUFx12f``
     - the slice's latest sinks, and their input paths' hold buffers
   * - the closing stage keeps 12 ps of hold (was 8) and asks the ``core_clk``
       outputs for 30 ps more
     - sign-off hold under 8 ps at FF, and output hold against the cluster's clock,
       which the estimate's repair had covered by chance
   * - the window stage takes out the tree stage's buffers in front of the latest
       leaves, sizes up the leaves, and gives a slice pin that stands a buffer early
       one of its own
     - the top's latest sinks over 590 ps, and a slice pin whose driver was shared

Tries
=====

Tries 1 and 6 start from the layout of runs/013. Tries 2 to 5 start from one
build of the new netlist, whose routed database (``route.odb``) came out the same,
byte for byte, when the flow built it again from synthesis with the settings of
try 5. Try 7 is a build from synthesis.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Top's hold buffers
     - Latest sink at SS
     - Worst flat or closing-stage figure
   * - 1
     - runs/013's routed tree, no hold repair on the global routes, 20 ps input
       budget in the closing stage
     - 3.69%
     - not read
     - closing stage: setup +20.3 ps, hold +8.1 ps
   * - 2
     - all changes, full build; the tree stage put 13 trunk buffers in (601.5 ps
       on the estimate, against a target of 580 ps), so the routed top's own sinks
       stood at 531.8 to 603.8 ps and the trunk had no room. Sizing up the drivers
       of slices 2 and 3, and a tree buffer shared with slice 0's pin, moved every
       sink by 32 ps
     - not read
     - 644.7 ps
     - stopped in the window stage
   * - 3
     - slice 0's pin given a buffer of its own, drivers sized up only past the cap,
       leaves sized up, 12 ps of hold kept
     - 3.21%
     - 596.8 ps
     - output hold against the cluster's clock at FF -6.7 ps (fails), hold at FF
       +5.8 ps
   * - 4
     - outputs asked for 25 ps more hold in the closing stage
     - 3.28%
     - 596.8 ps
     - output hold against the cluster's clock at FF +8.2 ps
   * - 5
     - the tree stage's buffers in front of the latest leaves taken out, outputs
       asked for 30 ps more hold
     - 3.26%
     - 588.6 ps
     - output hold against the cluster's clock at FF +5.6 ps
   * - 6
     - the credit-limit table held west of the ingress
     - not read
     - not read
     - global routing failed (4,652 nets across 3,152 tracks)
   * - 7
     - try 5 with the inputs' minimum budget back at 0 ps, full build
     - 4.88%
     - 588.7 ps
     - hold at FF +10.5 ps, output hold against the cluster's clock at FF
       +13.0 ps

Try 7 is the layout of this branch. In try 3 the leaves sized up came back later as
often as earlier (one went from 595.0 to 598.2 ps), and six of them stood over
590 ps at the largest size. Twelve of the thirteen latest leaves stood behind a
buffer that the tree stage had put in front of them to raise them on the placement
estimate; taking those out brought the top's own latest sink from 603.8 to
588.1 ps in the stage. The tree stage's trunk still counts its buffers by the
estimate, which stood 39 ps over the routed mean on runs/013, so the tree reaches
the windows only in the window stage.

In try 5 the worst output hold against the cluster's clock moved from consumer
1's pop descriptor to ``mesh_out_flit[117]``, whose gather register stands on an
early leaf at FF (313.2 ps against the cluster's 360.8 ps). The closing stage
counts output hold against the mean with clock reconvergence credit between the
launching register and the reference register, which the cluster's clock does not
give, so its 30 ps of margin left 5.6 ps there. In try 7, with the inputs at 0 ps,
the tree stage gave 884 more hold buffers, and the same output held by +13.0 ps
(``mesh_out_flit[119]`` the worst).

Results
=======

The own checks on the layout of try 7 (``make own-checks`` parts ``own-shares``,
``own-clock`` and ``own-flat``, all passing; the clock report is
``reports/clock_report_015.txt`` and the flat timing ``reports/flat_timing_015.txt``,
both from the checkout at commit c0baa98):

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/013
     - runs/015, try 7
     - Target of release 1.2
   * - the top's hold buffers, share of cell area
     - 9.97% (11,969 cells)
     - 4.88% (5,644 cells)
     - at most 9.0%
   * - the slice's hold buffers
     - 5.85%
     - 4.60%
     - at most 5.85%
   * - the top's cells routed, cell area
     - 62,242, 10,020.1 um2
     - 55,349, 9,352.3 um2
     -
   * - every sink at SS, by mean arrival
     - 523.7 to 596.4 ps
     - 532.3 to 588.7 ps
     - 500 to 590 ps
   * - port registers at SS
     - 552.8 to 595.1 ps
     - 552.1 to 582.5 ps
     - 550 to 600 ps
   * - skew across both levels, SS and FF
     - 72.7 ps, 50.2 ps
     - 56.4 ps, 46.3 ps
     - at most 100 ps
   * - slices' clock pins at SS (flat)
     - 366.1 to 370.2 ps
     - 367.4 to 369.0 ps
     -
   * - slice insertion in its four places
     - 198.9 to 201.6 ps
     - 197.6 to 201.8 ps
     - within 25 ps of 196 ps
   * - latest late arrival at SS
     - 636.4 ps
     - 630.7 ps
     -
   * - flat ``func`` at SS, setup and hold
     - +14.7 ps, +17.6 ps
     - +21.1 ps, +25.8 ps
     - at least +8 ps
   * - flat ``func`` and ``shift`` at FF, hold
     - +8.2 ps
     - +10.5 ps
     - at least +8 ps
   * - against the cluster's clock at SS: input setup and hold, output setup and
       hold
     - +20.2, +104.8, +75.2, +57.6 ps
     - +29.3, +115.1, +105.0, +35.0 ps
     - at least +8 ps
   * - against the cluster's clock at FF: input hold, output hold
     - +55.5 ps, +27.8 ps
     - +54.5 ps, +13.0 ps
     - at least +8 ps
   * - sign-off at SS and FF, setup and hold
     - +23.5 ps, +5.1 ps
     - +20.2 ps, +10.1 ps (record run)
     - at least +20 ps, at least +8 ps

The census of try 7, counted from its build at commit c0baa98, is
``reports/cell_census_015.txt``. From 46,524 placed cells,
the tree stage adds 5,119 (4,183 hold buffers, 763 clock buffers), routing 3,058
(2,095 repair, and 971 hold buffers that the setup repair put in to keep the hold
it would break), the window stage one fewer (12 of the tree stage's buffers out,
one buffer for slice 0's pin and 10 in front of port register leaves in), and the
closing stage 649 (490 hold
buffers, 126 repair, 33 port buffers). The middle channel holds 551 cells in its
lower 65 um, 260 of them the push distributor's registers, and the north strip's
centre the 172 load port buffers and 14 repair and hold cells.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit a322c30, with
``build/`` empty, built both levels from synthesis to GDS and gave **SIGNOFF PASS
psb_slice** (29 checks, record 20 of 20) and **SIGNOFF PASS psb_top** (30 checks,
record 21 of 21), and every own check and its self-test passed (``signoff: every
part ran, and none failed``). The whole run took 1 h 45 min: the top's routing
stage 1,018 s, its window stage 942 s and its closing stage 771 s, the top's
sign-off about 46 minutes. The top's final DEF and closing-stage database have
the same MD5 as those of try 7, so the figures of the sections above are those
of the release run; the clock report and the flat timing in ``reports/`` were
written by this run again and differ from try 7's only in their headers.

The top's sign-off figures, from ``reports/psb_top_015.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run, commit a322c30
     - Limit
   * - setup at SS, ``func``
     - +20.2 ps (``cons1_pop_ready`` to a pop buffer's token register)
     - at least 0
   * - hold at FF, ``func`` and ``shift``
     - +10.1 ps
     - at least 0
   * - port skew at SS, ``core_clk``
     - 28.7 ps, 0 of 13,784 port registers over
     - at most 55.6 ps
   * - clock slew at TT
     - 48.8 ps
     - at most 60 ps
   * - static IR drop
     - VSS 1.86%, VDD 1.43%, at ``u_slice2``
     - at most 2.2%
   * - power, steady window of the sustained workload
     - 252.7 mW with the four slices at 52.16 mW each
     - stated
   * - routing, DRC deck, LVS by tracing
     - 0 violations, 0 opens, 0 shorts; the deck ran on 318 of the die's 1,586
       windows, and its 262,821 markers lie in 15 rules that stock blocks break
       too, which the sign-off does not judge
     - none
   * - mutants of the sign-off's draw
     - 93.3% caught (28 of 30), control logic 100%; top 7 and top 15 survive
     - check passed

The slice's excerpt is ``reports/psb_slice_015.txt`` (setup +156.3 ps at SS, hold
+7.6 ps at FF, power 52.16 mW, IR drop 0.759%). The hand-off manifests of both
levels are ``reports/handoff_psb_slice_015.txt`` and
``reports/handoff_psb_top_015.txt`` (``make handoff`` in the same checkout).

Before it, ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
736e363 gave SIGNOFF PASS psb_slice, and its top part was stopped during
routing: the early check of the same commit in CI had failed the sign-off's
``sdc`` check on the 20 ps input budget. ``signoff run signoff/psb_top.toml
--record --only slack,size,placement,routing,power,goals,exceptions,constrained,sdc``
on try 7, with that slice run in ``build/signoff/psb_slice``, wrote the top's
figures into ``runs/signoff.csv`` (setup +20.229 ps, hold +10.084 ps, cell area
9,352.3 um2, power 252.69 mW, 36,740 synthesized cells); the release run matched
them. An earlier record run on try 5 had no passing slice run beside it and read
43.8 mW, the top's own cells and SRAMs alone. The excerpt of the record run is
``reports/psb_top_015_record.txt``.

Left
====

- The tree stage's trunk and leaf buffers are set on the placement estimate, which
  stood 39 ps over the routed tree on runs/013. The window stage trims what they
  leave; a tree built to the windows before routing was not tried.
- The tree stage's hold repair on the placement estimate gives 4,183 hold buffers
  in try 7, 1,952 of them behind input ports. Their paths were not read against
  the extracted wires.
- The routing and window stages of the top each take about 18 to 25 minutes, since
  every edit there is routed again on the crowded south strip.
- The slice's sign-off hold at FF is +7.6 ps against +13.1 ps in release 1.1,
  within the 22.2 ps (2% of the period) that the release allows; its setup rose
  from +128.1 to +156.3 ps.
