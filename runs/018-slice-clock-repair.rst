==========================================
018 Slice clock repair
==========================================

The layout of runs/017 passed the sign-off at both levels, but the slice alone
reached its registers at a mean of 221.0 ps at SS, against its stated insertion
of 196 ps within 25 ps, so ``make own-clock`` failed and release 1.2.1 was not
signed off. This run finds the cause in the slice's tree, repairs the tree on the
routed slice, repairs the top against the repaired slice, and signs both levels
off. The RTL is that of commit 0fb4aaf. Every figure is at SS (0.63 V, 100 C)
unless FF is named.

The cause
=========

The slice's clock report counts each sink at its mean arrival from the
``core_clk`` pin, with the ``BUFx4_ASAP7_75t_L`` driver that the slice's
constraints put on its inputs. Walked level by level from the pin, the trees of
release 1.2's slice (the build of ``build/base``) and of the mended slice of
runs/017 differ at the root:

.. list-table::
   :header-rows: 1

   * - Mean arrival at SS
     - Release 1.2's slice
     - Mended slice, runs/017
   * - root buffer's input
     - 23.1 ps
     - 30.0 ps
   * - first level's inputs
     - 59.5 ps (4 buffers)
     - 78.1 ps (13 buffers)
   * - second level's inputs
     - 103.4 ps
     - 114.1 ps
   * - third level's inputs
     - 153.5 ps
     - 159.8 ps
   * - all 10,945 register sinks
     - 214.5 ps
     - 221.0 ps

The tree builder put the mended slice's root buffer at (63.5, 85.9) um, 86 um
from the clock pin at the middle of the south edge, and hung three trunk
buffers and ten leaf buffers on it; release 1.2's root stood 67 um from the pin
and drove four trunk buffers. The wire from the pin, 12.8 fF on the driver,
takes 7 ps more, and the root's own stage 11.7 ps more, which the later levels
give partly back.

What was tried
==============

``make clock-trials`` (``scripts/clock_trials.tcl``, commit e837004) makes each
change on the slice's closing-stage database of runs/017, legalizes and routes
again where a cell's outline or place changed, extracts the wires, and times the
slice alone as the clock report does. Its report, ``build/psb_slice/reports/clock_trials.txt``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Slice alone, mean (min, max)
     - Why it was left
   * - ``none``, the tree of runs/017
     - 221.0 ps (204.5, 242.0)
     -
   * - ``pin_buffer:BUFx12f_ASAP7_75t_L``, a buffer at the pin in front of the root
     - 225.5 ps (209.0, 246.4)
     - the new stage costs more than the wire it takes off the driver
   * - ``pin_buffer:BUFx16f_ASAP7_75t_L``
     - 226.9 ps (210.5, 247.9)
     - as above
   * - ``root_at_pin``, the root moved beside the pin
     - 257.0 ps (197.2, 298.5)
     - the root then drives the 86 um to its loads
   * - ``root:BUFx16f_ASAP7_75t_L``, ``root:BUFx24_ASAP7_75t_L``
     - 225.7 ps, 229.4 ps
     - the larger input, and the root's new place after legalizing
   * - ``root:BUFx10_ASAP7_75t_SL``, ``root:BUFx16f_ASAP7_75t_SL``
     - 223.0 ps, 216.6 ps
     - as above
   * - ``flavor:1``, the first level's 13 buffers in SLVT
     - 214.5 ps (198.1, 237.0)
     - 13 cells for less than the root alone gives
   * - ``root:BUFx12f_ASAP7_75t_SL``, the root's SLVT twin
     - 211.6 ps (195.2, 232.6)
     - taken, with the early leaves raised
   * - ``flavor:0,1`` and ``flavor:0,1,2``, the root and one or two levels in SLVT
     - 205.4 ps, 201.8 ps
     - further from the arrivals that the top's tree was balanced to

The SLVT root has the outline and pins of the LVT cell, so no wire changes. Read
in the routed top of runs/017, it took the slices in place from 202.1 to 206.5 ps
down to 193.6 to 196.9 ps and the latest sink from 598.4 to 588.9 ps, but ten
load data registers of slice 0 then came before the port registers' window of
550 to 600 ps, down to 544.7 ps: the sinks that hang on the root's own net were
the tree's earliest already (204.6 ps in runs/017), and the root's gain reached
them too.

The repair
==========

A clock repair stage, ``flow/clock_eco.tcl``, now runs on the slice's closed
database (``clock_eco.odb``), and the slice's final stage and views read it:

- The root buffer takes ``BUFx12f_ASAP7_75t_SL``.
- Each leaf whose registers then arrive, on the mean, more than 8 ps before the
  mean of all the slice's registers gets a ``BUFx4_ASAP7_75t_L`` in front of its
  input, at its place (one for each 12 ps of the gap, at most two): 39 leaves, one
  buffer each. The registers' mean late arrival went from 239.2 ps to 229.0 ps
  with the new root and to 231.3 ps with the leaves raised, the earliest leaf
  from 212.9 ps to 216.7 ps.
- Setup and hold are repaired on the extracted wires, as in the closing stage:
  292 hold buffers for 15 endpoints, and the router is clean.

Release 1.2's slice, which the top's stages through the closing one read, runs
no clock repair; its views came out equal to those before, to the byte.

The top's block repair stage then read the repaired slice's views. With the
closing stage's 30 ps of extra output hold left out there, as before, the
outputs held against the cluster's clock by +3.8 ps at FF, on
``cons1_ld_data[48]``. The block repair stage now asks for the same margin
(``output_hold_margin_stages`` in the top's settings): 12 more hold buffers,
output hold +10.3 ps at FF, setup unchanged at +21.1 ps. Reading ``scan_en``
60 ps later in that stage as well left setup at -23.2 ps, so that margin stays
in the closing stage alone.

Sign-off
========

On the layout of runs/017 with both repairs, built stage by stage from commit
c3b30a2, the sign-off command gave **SIGNOFF PASS psb_slice** (29 checks
passed) and **SIGNOFF PASS psb_top** (30 passed), and ``make own-checks``
passed every check, ``make own-clock`` with the slice alone at 213.9 ps.

Then, in a clean clone of commit c3b30a2 with ``build/`` empty, ``make
signoff-build`` built both levels from the RTL in 56 minutes (the top's route
1,166 s, window stage 1,038 s, closing stage 824 s, block repair 18 s; the
slice's clock repair 12 s), and ``make signoff SIGNOFF_FLAGS=--release`` ran no
layout stage again and gave **SIGNOFF PASS psb_slice** (28 checks passed; lock, frozen, antenna, rebuilt, levels and faults not applicable) and **SIGNOFF PASS psb_top** (29 passed; lock, frozen, antenna, rebuilt and faults not applicable), and every own check and its self-test passed (``signoff: every part ran, and none failed``; the spare report's self-test is not run, since no level builds spares). Every stage database, netlist,
parasitics file and view of that build, release 1.2's slice's included, has the
same SHA-256 as the stage-by-stage build's (37 files); the two GDS files differ
in bytes, since GDSII carries the time it was written. Three earlier starts were stopped:
a layout at commit b3c59b7 in the top's route, when the block repair stage took
the output hold margin; ``SIGNOFF_FLAGS="--release --record"``, which the
sign-off refuses (``CI and releases compare figures with the record; write it
in a run of your own``); and a plain ``make signoff`` during the slice's run, to
give the release run in its place. No record run was made of this layout, so
``runs/signoff.csv`` keeps runs/017's figures, and the release run's record
check found this layout's within 2% of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (runs/017)
     - This run
     - Limit
   * - slice setup at SS, hold at FF
     - +105.2 ps, +11.1 ps
     - +106.4 ps, +13.6 ps
     - at least 0
   * - top setup at SS, hold at FF
     - +21.0 ps, +10.1 ps
     - +17.5 ps, +10.1 ps
     - at least 0
   * - flat setup at SS and hold at FF against the mean, ``func``
     - +7.0 ps, +12.0 ps
     - +6.2 ps, +11.2 ps
     - at least 0
   * - output hold against the cluster's clock at FF
     - +8.5 ps
     - +10.3 ps
     - at least 0
   * - latest sink, skew at SS
     - 598.4 ps, 66.1 ps
     - 588.9 ps, 56.6 ps
     - at most 600 ps, 100 ps
   * - slice insertion alone, in place
     - 221.0 ps, 202.1 to 206.5 ps
     - 213.9 ps, 195.8 to 199.1 ps
     - 196 ps within 25 ps
   * - hold buffers, slice and top
     - 4.29%, 5.09%
     - 4.61%, 5.10%
     - at most 10%
   * - routed cells, slice and top
     - 41,508, 55,678
     - 41,839, 55,688
     - ceilings 50,000 and 32,000
   * - power, slice and top
     - 52.27 mW, 253.1 mW
     - 52.36 mW, 253.5 mW
     - stated
   * - static IR drop, slice and top
     - 0.759%, 1.86% (VSS), 1.44% (VDD)
     - 0.759%, 1.87% (VSS), 1.44% (VDD)
     - 0.8%, 2.2%

The top's worst setup path, ``cons1_pop_ready`` to a pop buffer's token
register, has the same cells, delays and capture clock as on runs/017. Its input
budget counts from the register nearest the mean arrival of the top's
registers, which stands where it stood (564.97 ps); the sign-off took another
register of that arrival, whose late arrival stands 3.5 ps later, and the slack
went from +21.0 to +17.5 ps.

The excerpts are ``reports/psb_slice_018_release.txt`` and
``reports/psb_top_018_release.txt``; the own checks' reports of the release run
are ``reports/clock_report_018.txt`` and ``reports/flat_timing_018.txt``, the
top's census ``reports/cell_census_018.txt``, and ``make handoff`` in the same
clone wrote ``reports/handoff_psb_slice_018.txt`` and
``reports/handoff_psb_top_018.txt``. The slice's insertion at TT in
doc/integration.rst came from ``scripts/clock_report.tcl`` with ``CORNERS="SS
TT FF"`` on the same build.

Left
====

- The flat setup against the mean, ``func`` at SS, stands at +6.2 ps, on
  ``scan_en`` into a clock gate of slice 0, whose clock the repaired root brings
  earlier; release 1.2's own bar of 8 ps is not met (+21.1 ps on release 1.2,
  +7.0 ps on runs/017). The top's sign-off setup, +17.5 ps, is under release
  1.2's own bar of 20 ps, for the cause above. Both meet the specification's
  limit of 0.
- The latest sink, 588.9 ps, meets release 1.2's own bar of 590 ps again, and
  the output hold against the cluster's clock at FF, +10.3 ps, its bar of 8 ps.
- ``runs/signoff.csv`` holds runs/017's figures; a record run of this layout
  would replace them.
- Mutants, size and the spare cells stand as in runs/017: slice survivors 1, 21,
  29 and 108 and top survivors 7 and 15, and the test that would catch slice 29
  is not written.
- The top is still tied to release 1.2's slice views for its layout (runs/017,
  Left).
- The top's settings still set ``block_eco`` 1, which no stage reads since the
  final stage and the views read the database that make names; taking the line
  out changes an input of every top stage, so it waits for the next layout of
  the top.
