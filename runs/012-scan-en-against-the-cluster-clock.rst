=======================================
012 scan_en against the cluster's clock
=======================================

The flat timing against the cluster's 600 ps clock missed input setup at SS by
4.7 ps on the layout of the release (runs/010), from ``scan_en`` to slice 3's
scan enables; every other check against that clock passed at SS and FF. Both
tries below start from commit 0f9a6f1, rebuild the top with the slice of the
release (its final DEF kept its checksum), and use 8 threads.

The path
========

``make own-flat`` on the release layout, ``func`` at SS (ps)::

  clock cluster_clk, network delay (ideal)      600.0
  input external delay                          333.0   933.0
  scan_en to slice 3's scan_en pin              292.0  1225.0   12 cells of the top's tree
  slice 3's own scan enable tree                305.9  1530.9   rsp_data[240] SE
  capture: 1111.0 + 501.6 - 33.0 - 53.4                1526.2
  slack                                                  -4.7

The top's part of the path shares its first seven cells with the tree that
feeds the top's own scan enables. The plan gives the top 333 ps at the scan
pins and the route to the outer slices about 222 ps, so that the slices see
the enable by half the period (doc/integration.rst, budgets). The top's part
took 292 ps, and the path met its constraint against the block's mean arrival
only because the slice's own tree takes 306 ps of the 523 ps that the slice
keeps. Against the mean arrival the repair saw 54 ps to spare, and did nothing.

Both tries let the layout's repair stages read ``scan_en`` 60 ps later than its
budget in ``func`` (``scan_en_margin``, the cluster's shift D of 58.6 ps at SS),
through a variable that only the named stages set; the final report, the views,
the flat timing and the sign-off read the budget as it stands.

.. list-table::
   :header-rows: 1

   * - Try
     - Stages that read the margin
     - Final report, SS setup (ps)
     - Flat timing, ``func`` at SS (ps)
   * - release
     - none
     - +3.6
     - setup +11.9; against the cluster's clock, input setup -4.7
   * - 1
     - placement, clock tree, routing, closing stage
     - -43.3 (total -3,422; 220 endpoints)
     - setup -43.3; against the cluster's clock, input setup -43.2
   * - 2
     - closing stage only
     - -3.0 (total -3.9)
     - setup +12.3, hold +12.6; against the cluster's clock every check
       passes (input setup +5.4, FF +202.6)

Try 1: the placement's repair took the slices' scan enables first
(``u_slice3/scan_en`` at -69.9 ps in its tightened view), and the placement
that followed it moved the gather's read pointers. After the closing stage the
worst paths were again those of runs/010, ``read_pointer[7]`` into the gather's
output registers, 43.3 ps short. The closing stage's clock fixes are tuned to
the routed tree of the release layout, and this layout had another. Dropped.

Try 2: the placement, the tree and the routing are those of the release
(``route.odb`` had the same MD5 as the release build's), and only the closing
stage's repair sees the margin. The final report read -3.0 ps at SS on
``mesh_out_ready`` into the gather's ``fill[2]``, the input path that runs/010
found the final report to read worse than the sign-off; the sign-off's slack
check (``signoff run --only slack``, 9 minutes) read setup +11.8 ps at SS and
hold +9.5 ps at FF, against +11.6 and +9.5 ps on the release layout. The own
checks on it passed but for the clock report's two windows, which the closing
stage does not touch: the flat timing met every check in both modes at SS and
FF, and against the cluster's clock its worst was input setup +5.4 ps at SS.
The hold buffers stayed at 9.81% of the top's cell area.

The settings of try 2 are commit 9bb1127.

The release run of commit 9bb1127
=================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 9bb1127,
with ``build/`` a link to an empty folder. The slice's final DEF had the MD5 of
runs/010 (225ed244...), and the top's that of try 2 (ceb234f9...), although the
constraints and settings had changed in their comments since.

The slice's run ended in **SIGNOFF PASS psb_slice** with 29 checks passed and
the figures of runs/010 (excerpt ``runs/reports/psb_slice_012.txt``).

The top's run ended in **SIGNOFF PASS psb_top** with 30 checks passed (excerpt
``runs/reports/psb_top_012.txt``), 71 minutes with four jobs::

  slack       setup +11.8 ps at SS (read_pointer[6] to mesh_out_flit[114]),
              hold +9.5 ps at FF
  clocks      port skew 35.4 ps at SS (at most 55.6), clock slew 40.0 ps at TT
  electrical  0 pins over slew or capacitance at any corner
  ir          VSS 1.86%, VDD 1.44% (at most 2.2%)
  power       253.7 mW with the four slices
  drc         258 rules on 318 of 1,586 windows; the markers lie only in the
              14 rules that stock blocks break too
  lvs         0 opens, 0 shorts
  goals       die area 151,664 um2 (at most 153,000 um2)
  record      21 of 21 figures within 2% of runs/signoff.csv

Own checks of the same run (``make own-checks``; the clock report is
``runs/reports/clock_report_012.txt`` and the flat timing
``runs/reports/flat_timing_012.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, against the mean
     - pass in ``func`` and ``shift`` at SS and FF; ``func`` at SS setup
       +12.3 ps, hold +12.6 ps; ``func`` at FF +215.4 / +10.1 ps
   * - flat timing, against the cluster's 600 ps clock
     - pass at SS and FF; at SS input setup +5.4 ps (``mesh_out_ready`` into
       the gather), input hold +111.9 ps, output setup +91.7 ps, output hold
       +29.7 ps; at FF +202.6, +69.0, +311.2 and +9.6 ps
   * - clock report
     - fail, as on runs/010: latest late arrival 619.3 ps against 600 ps, and
       1,970 of 2,204 port registers below 550 ps; skew 71.4 ps at SS and
       51.3 ps at FF, every sink 508.1 to 579.5 ps, each placed slice 199.2 to
       199.5 ps against the stated 196 ps
   * - cell shares
     - pass: hold buffers slice 5.85%, top 9.81%; SLVT slice 0.88%, top 13.03%
   * - floorplan figures
     - pass: slice utilization 54.74%, channels 9.68 to 10.11 um
   * - scan shift
     - pass: 36 chains, 57,869 flops at the top
   * - four-state
     - pass: 21 control outputs known after reset and after leaving shift
   * - self-tests
     - each check failed on its bad input

The hand-off views of the same build (``make handoff`` in that checkout) have
their manifests in ``runs/reports/handoff_psb_slice_012.txt`` and
``handoff_psb_top_012.txt``. Release 1.0 is this commit, 9bb1127.

The record
==========

The release run compared its figures with the record written on the layout of
commit 515cab3 (runs/010), and each lay within 2%. After it, in the same
checkout, ``signoff run signoff/psb_top.toml --record --only
slack,size,placement,routing,power,goals,exceptions,constrained -j 4`` wrote the
release layout's 13 figures of those checks into ``runs/signoff.csv``: setup
+11.767 ps against +11.583 ps, cell area 10,022 um2 against 10,018.3 um2, wire
length 1.26727e6 um against 1.26751e6 um, and power 253.693 mW against the
253.689 mW of runs/009, counted with the slices this time, since the slice's
whole run stood beside it. That run ends in SIGNOFF FAIL on ``goals``, whose
bench figures only a run with the bench measures; the other seven checks
passed. The slice's row is unchanged, as its layout is.

Left
====

- The closing stage's margin on ``scan_en`` counts the cluster's shift at SS
  as the plan states it (600 ps against this tree's mean); a tree with another
  mean needs the figure again.
- Against the cluster's clock the worst input path is now ``mesh_out_ready``
  into the gather, +5.4 ps at SS.
- The clock report's two windows stand as in runs/010; the closing stage does
  not move the tree.
