=====================================
010 Clock fixes and the release run
=====================================

This record covers the top's closing stage from commit 515cab3 on, and the
release run of both levels from a clean checkout. Every layout run used 8
threads; the sign-off runs used 4 cores.

The last setup miss
===================

The top's whole run of runs/009 missed setup at SS on one endpoint by 1.5 ps,
on the path from the gather's read pointer ``read_pointer[6]`` through its
output mux to ``mesh_out_flit[114]``. The flow's final report of try B below,
on the same routed database, showed where the time went, on the same read
pointer's path to ``mesh_out_flit[26]`` (ps at SS)::

  clock network delay (propagated)            607.1   launch, read_pointer[6]/CLK
  data path                                   966.6   arrival 1573.7
  clock period                               1111.0
  clock network delay (propagated)            486.9   capture, mesh_out_flit[26]/CLK
  clock uncertainty                           -33.0
  clock reconvergence pessimism                28.6
  library setup time                          -21.9   required 1571.6
  slack                                        -2.2

The read pointer sat on a leaf of the latest branch of the tree (four buffer
levels below the fourth level, serving the registers beside descriptor SRAM 2),
and the output registers sit behind the gather's clock gate, whose branch the
tree builder balances to the gate alone. With the late derate on the launch and
the early derate on the capture, the two registers stood about 92 ps apart; the
path's own logic had been repaired until the closing stage's rounds gave up for
too little gain.

Tries
=====

Each try ran the closing stage and the final report on the same routed
database (``route.odb`` of the runs/009 layout) and, where it looked closed,
the sign-off's slack check (``signoff run --only slack``, 8 to 9 minutes).

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Stage's end / final report (ps)
     - Sign-off setup at SS (ps)
   * - runs/009
     - repair to 10 ps
     - -3.0 / -3.7
     - -1.5
   * - A
     - rounds routed for any gain, and narrow misses worked on at the end
     - -3.0 / not run
     - not run
   * - B
     - A, repair to 20 ps
     - -2.2 / -2.2
     - not run
   * - C
     - B, and a register launching into a path within the margin moved to an
       earlier leaf of its clock source within 30 um, before the repair
     - +3.8 / -4.7
     - -0.09 (``read_pointer[7]``)
   * - F
     - C, and an early leaf whose registers capture such paths given buffers
       towards the mean arrival
     - +3.6 / -4.5
     - +0.27
   * - G
     - F, with the layout tool's own model of the sign-off's timing turned on
       in the stage
     - -586.1
     - not run
   * - H
     - B, with the clock fixes of F after the first repair, and a second
       repair after them
     - +4.0 / +3.6
     - +3.7
   * - I
     - H in two passes
     - +11.9 / +3.6
     - +11.6

What each try showed:

- A and B: the repair's rounds end short. In B, rerouting the 200 late nets
  that go round gained 16.8 ps but brought router violations (in try C's
  log, mostly shorts on M6), so the stage took it back; the same happened in A
  and in each later try.
- C: the clock move took ``read_pointer[6]`` 17.1 ps earlier, onto a leaf
  29.4 um away. The next read pointer, ``read_pointer[7]`` on the same late
  leaf, then missed at sign-off by 0.09 ps: before the repair its input path
  from ``mesh_out_ready`` had no room for an earlier clock.
- F: one BUFx4 in front of a leaf of the gather's output registers, which came
  17.2 ps before the mean; the other leaves behind that gate had no room (the
  paths they launch or the hold into them).
- G: the layout tool's model of the sign-off's timing lets the ports' virtual
  clocks follow the tree's late arrivals, while the constraints set them at the
  mean arrival; every port path then read hundreds of ps short, and the try was
  dropped.
- H and I: the clock fixes run after the first repair, when the input paths of
  the read pointers have their room, and each pass is followed by a repair. In
  I the second pass moved ``read_pointer[7]`` 17.5 ps earlier, onto the same
  leaf as ``read_pointer[6]``.

The flow's final report and the sign-off read these paths a few ps apart, in
both directions: the final report's worst path in I (+3.6 ps) is an input path
from ``mesh_out_ready``, which the sign-off reads better, and the read pointers'
paths read about 4 ps worse at the sign-off than in the final report. The
stage's repair aims at 20 ps for that reason.

The settings of try I are the top's closing stage from commit 515cab3
(``flow/eco_clock.tcl``, ``flow/psb_top.cfg.tcl``). The own flat timing on the
layout of try I (``make own-flat``) met setup and hold in both modes at SS and
FF, with func setup at SS +11.9 ps, against -3.0 ps on the runs/009 layout.
Against the cluster's 600 ps clock, input setup from ``scan_en`` into slice
3's scan enables still missed at SS, by 4.7 ps (5.7 ps in runs/009).

The record and the release run
==============================

The first ``make signoff SIGNOFF_FLAGS="--release --record"`` in a clean clone
of commit 515cab3 built both levels and then stopped at each sign-off run: the
sign-off command writes the record in a run of its own, and a release run
compares its figures with it. The record was then written in that clone by
runs of the sign-off command with ``--record`` and ``--only`` the checks that
give the recorded figures (slack, size, placement, routing, power, goals,
exceptions, constrained), and committed (945971d). The top's run of that kind counted the
slices without their power, since the slices' own run stood in no folder beside
it (44.9 mW against 253.7 mW), so the top's power row was kept from the whole
run of runs/009 on the layout before these clock fixes.

The first release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 945971d, with ``build/`` a link to an empty folder. It built both
levels again; each final DEF had the checksum of the build of 515cab3 (MD5: slice
225ed244..., top 83789a7e...). The top's GDS files of the two builds have the
same size; the bytes that differ that were looked at are the date fields of the
library and cell records. Its slice run ended in SIGNOFF PASS, and the machine
was stopped during its top run, which left no verdict.

The release run was then repeated from the start, on a new machine, in a clean
clone of commit 0f9a6f1, which differs from 945971d only in
``tools/README.rst``: ``make signoff SIGNOFF_FLAGS=--release`` with ``build/``
a link to an empty folder. Its layout stages took 15 minutes together, and each final DEF
again had the checksums above. Its verdicts are the release's.

The slice's release run ended in **SIGNOFF PASS psb_slice** with 29 checks
passed (excerpt ``runs/reports/psb_slice_010.txt``)::

  slack       setup +128.1 ps at SS, hold +13.1 ps at FF
  clocks      clock skew 34.9 ps, port skew 19.1 ps, clock slew 52.8 ps at TT
  ir          0.759% (at most 0.8%)
  power       52.2 mW on the sustained workload's steady window
  goals       die area 24,681 um2 (at most 25,500 um2)
  record      20 of 20 figures within their bounds of runs/signoff.csv

The top's release run ended in **SIGNOFF PASS psb_top** with 30 checks passed
(excerpt ``runs/reports/psb_top_010.txt``)::

  slack       setup +11.6 ps at SS (read_pointer[6] to mesh_out_flit[114]),
              hold +9.5 ps at FF
  clocks      port skew 35.5 ps at SS (at most 55.6), clock slew 40.0 ps at TT
  electrical  0 pins over slew or capacitance at any corner
  ir          VSS 1.86%, VDD 1.44% (at most 2.2%)
  power       253.7 mW with the four slices
  drc         258 rules on 318 of 1,586 windows; the markers lie only in the
              14 rules that stock blocks break too
  lvs         0 opens, 0 shorts, every port labelled
  goals       die area 151,664 um2 (at most 153,000 um2)
  record      21 of 21 figures within 2% of runs/signoff.csv

The sign-off run of the top took 77 minutes with four jobs, and the slice's 28,
while the top was built beside it.

Own checks
==========

The own checks of the same ``make signoff`` (``make own-checks``, reports in
``build/own/``; the clock report is committed as
``runs/reports/clock_report_010.txt`` and the flat timing as
``runs/reports/flat_timing_010.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, against the mean
     - pass in ``func`` and ``shift`` at SS and FF; ``func`` at SS setup
       +11.9 ps, hold +16.1 ps
   * - flat timing, against the cluster's 600 ps clock
     - fail: input setup at SS -4.7 ps, ``scan_en`` into slice 3's scan
       enables; the rest passes at SS and FF
   * - clock report
     - fail: latest late arrival 619.3 ps against 600 ps, and 1,970 of 2,204
       port registers below 550 ps; skew 71.5 ps at SS and 51.0 ps at FF,
       every sink 508.0 to 579.5 ps, each placed slice 199.2 to 199.5 ps
       against the stated 196 ps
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

Unchecked and left
==================

- The top's power row in ``runs/signoff.csv`` is the whole run's figure of
  runs/009 (see above); the release run compared its own figure with it.
- The clock fixes choose leaves by the mean arrival of their registers; a
  moved register's own arrival on its new leaf was not measured apart from
  the timing that the second repair and the sign-off read.
- No attempt was made here at the cluster-clock miss on ``scan_en``: the
  flow's budget for the scan ports counts from the block's mean arrival, and
  a budget that counts the cluster's shift of 58.6 ps would have the repair
  see it. The clock window rows stand as in runs/009. runs/012 takes the miss
  up.
