====
Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, 10% more on the SRAMs and 33 ps of setup
uncertainty. Until the clock tree is built, clocks are ideal; after it they are propagated. Cells are the placed
instances without taps and fill, and area is their cell area. Overflow and DRC
counts stay empty until the design is routed. In the rows of sign-off runs,
slack and hold are the sign-off's worst over its corners and modes, and cells are
its count of placed cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 001
     - 45a8e9d
     - slice, 16 entries
     - global placement
     - +89.5
     - 0
     - -11.3
     -
     -
     - 50,983
     - 9,720
   * - 001
     - baa3b25
     - top, 16 entries
     - global placement
     - +116.0
     - 0
     - -9.3
     -
     -
     - 42,246
     - 9,105
   * - 002
     - 58f8f06
     - slice, 8 entries
     - global placement
     - +135.3
     - 0
     - -13.4
     -
     -
     - 36,941
     - 6,804
   * - 002
     - 58f8f06
     - top, 8 entries
     - global placement
     - +87.4
     - 0
     - -8.8
     -
     -
     - 44,806
     - 9,322
   * - 005
     - work tree before 8bd65fa
     - slice
     - sign-off timing and layout
     - +157.6
     - 0
     - +5.5
     - 0
     - 0
     - 41,525
     - 7,131
   * - 005
     - work tree before 8bd65fa
     - top
     - detailed route
     - +9.9
     - 0
     - +7.4
     - 0
     - 409
     - 53,038
     - 9,086
   * - 006
     - 8f04f1a
     - slice
     - whole sign-off (FAIL: gatesim)
     - +112.0
     - 0
     - +15.1
     - 0
     - 0
     - 43,544
     - 7,310
   * - 006
     - 8f04f1a
     - top
     - whole sign-off (FAIL: eight checks)
     - +32.6
     - 0
     - -26.1
     - 0
     - 0
     - 58,604
     - 9,590
   * - 007
     - ecb4e82
     - slice
     - whole sign-off (PASS)
     - +116.5
     - 0
     - +15.3
     - 0
     - 0
     - 43,542
     - 7,309
   * - 007
     - ecb4e82
     - top
     - sign-off without DRC and function
     - +26.7
     - 0
     - +6.1
     - 0
     - 0
     - 55,411
     - 9,219
   * - 009
     - 62caeff
     - slice, 138.5 x 178.2 um
     - whole sign-off, SIGNOFF PASS
     - +128.1
     - 0
     - +13.1
     - 0
     - 0
     - 34,134
     - 7,249
   * - 009
     - 8a36dbb
     - top, 604 x 251.1 um
     - whole sign-off, SIGNOFF FAIL on setup at one endpoint
     - -1.5
     - -1.5
     - +9.5
     - 0
     - 0
     - 62,047
     - 10,016
   * - 010
     - 0f9a6f1
     - slice, release run
     - whole sign-off with ``--release``, SIGNOFF PASS
     - +128.1
     - 0
     - +13.1
     - 0
     - 0
     - 34,134
     - 7,249
   * - 010
     - 0f9a6f1
     - top, release run
     - whole sign-off with ``--release``, SIGNOFF PASS
     - +11.6
     - 0
     - +9.5
     - 0
     - 0
     - 62,063
     - 10,018
   * - 012
     - 0f9a6f1 and a change
     - top, try 1
     - final report; scan_en 60 ps later from placement on
     - -43.3
     - -3,422.0
     - +10.1
     - not read
     - not read
     - not read
     - not read
   * - 012
     - 0f9a6f1 and a change
     - top, try 2
     - sign-off slack; scan_en 60 ps later in the closing stage
     - +11.8
     - 0
     - +9.5
     - 0
     - 0
     - not read
     - not read
   * - 012
     - 9bb1127
     - slice, release run
     - whole sign-off with ``--release``, SIGNOFF PASS
     - +128.1
     - 0
     - +13.1
     - 0
     - 0
     - 34,134
     - 7,249
   * - 012
     - 9bb1127
     - top, release run
     - whole sign-off with ``--release``, SIGNOFF PASS
     - +11.8
     - 0
     - +9.5
     - 0
     - 0
     - 62,068
     - 10,022

   * - 013
     - ecf8ef3 and a change
     - top, try 2
     - sign-off timing; clock windows, HB4xp67 input hold cells, 10 ps of hold
     - +38.0
     - 0
     - +7.1
     - 0
     - not read
     - not read
     - not read
   * - 013
     - 76b2e20
     - slice, release run
     - whole sign-off with ``--release``, SIGNOFF PASS
     - +128.1
     - 0
     - +13.1
     - 0
     - 0
     - 34,134
     - 7,249
   * - 013
     - 76b2e20
     - top, release run
     - whole sign-off with ``--release``, SIGNOFF PASS
     - +23.5
     - 0
     - +5.1
     - 0
     - 0
     - 62,242
     - 10,020
   * - 015
     - 7f2cb15 and a change
     - top, try 1
     - closing stage on runs/013's routed tree, no hold repair on the global
       routes
     - +20.3
     - 0
     - +8.1
     - 0
     - 0
     - 54,538
     - 9,367
   * - 015
     - 7f2cb15 and a change
     - top, try 6
     - global route failed: credit-limit table held west of the ingress
     - not read
     - not read
     - not read
     - 4,652 nets across 3,152 tracks
     -
     - not read
     - not read
   * - 015
     - 0fe35d9
     - top, try 5
     - closing stage: hold on extracted wires alone, trims in the window stage
     - +21.2
     - 0
     - +12.0
     - 0
     - 0
     - 51,742
     - 8,957
   * - 015
     - 736e363
     - slice, release run
     - whole sign-off with ``--release``, SIGNOFF PASS
     - +156.3
     - 0
     - +7.6
     - 0
     - 0
     - 41,917
     - 7,155
   * - 015
     - c0baa98
     - top, try 7
     - record run of the sign-off (slack, size, placement, routing, power,
       exceptions, sdc)
     - +20.2
     - 0
     - +10.1
     - 0
     - 0
     - 55,349
     - 9,352
   * - 015
     - a322c30
     - slice, release run
     - whole sign-off with ``--release`` in a clean checkout, SIGNOFF PASS
     - +156.3
     - 0
     - +7.6
     - 0
     - 0
     - 41,917
     - 7,155
   * - 015
     - a322c30
     - top, release run
     - whole sign-off with ``--release`` in a clean checkout, SIGNOFF PASS;
       same DEF as try 7
     - +20.2
     - 0
     - +10.1
     - 0
     - 0
     - 55,349
     - 9,352
   * - 016
     - 014135d
     - slice with spares, record run
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +124.6
     - 0
     - +9.4
     - 0
     - 0
     - 42,183
     - 7,238
   * - 016
     - 3d6d12d, with a guide box
     - top with spares, try 1, credit table guided
     - global route, stopped on overflow (up to 183%)
     - +110.6
     -
     -
     - 183%
     -
     - 47,851
     - 9,107
   * - 016
     - 3d6d12d
     - top with spares, try 2
     - closing stage, not closed (16 router violations at descriptor SRAM 1)
     - -12.3
     -
     - +11.1
     - 0
     - 16
     - 53,229
     - 9,190
   * - 016
     - 3d6d12d, 14 columns
     - top, try 4, south strip spares in 14 columns
     - global route, stopped on overflow (up to 149%)
     - +62.7
     -
     -
     - 149%
     -
     -
     -
   * - 017
     - 26cc0ab
     - slice, ordering mend, record run
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +105.2
     - 0
     - +11.1
     - 0
     - 0
     - 41,508
     - 7,150
   * - 017
     - ee84a4a
     - top against the mended slice, its pins placed anew
     - global route, stopped on overflow (up to 139%)
     -
     -
     -
     - 139%
     -
     -
     -
   * - 017
     - 34d4c44
     - top against the mended slice, its pins from the list
     - detailed route, 1,082 violations at descriptor SRAM 1, stopped
     - -88.1 at global route
     -
     -
     - 0
     - 1,082
     -
     -
   * - 017
     - 26cc0ab
     - top against release 1.2's slice, closed against the mended one
     - closing stage, setup short
     - -54.4
     -
     - +12.0
     - 0
     - 0
     -
     -
   * - 017
     - e0cf2a2
     - top closed against release 1.2's slice, block repair stage, record run
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +21.0
     - 0
     - +10.1
     - 0
     - 0
     - 55,678
     - 9,375
   * - 018
     - c3b30a2
     - slice, clock repair stage, release run
     - whole sign-off with ``--release``, SIGNOFF PASS
     - +106.4
     - 0
     - +13.6
     - 0
     - 0
     - 41,839
     - 7,178
   * - 018
     - c3b30a2
     - top repaired against the repaired slice, output hold margin in the
       block repair stage, release run
     - whole sign-off with ``--release``, SIGNOFF PASS
     - +17.5
     - 0
     - +10.1
     - 0
     - 0
     - 55,688
     - 9,376

Records
=======

- `001 <001-first-placement.rst>`_: first placement of both levels, and the
  choice of ``PENDING_ENTRIES``.
- `002 <002-placement-8-entries.rst>`_: both levels placed with 8 entries.
- `003 <003-snoop-order.rst>`_: the random run that failed at 8 entries.
- `004 <004-mutants.rst>`_: the mutant checks and the survivors they left.
- `005 <005-first-full-pass.rst>`_: the first pass through the clock tree and
  routing, and the project's own checks on it.
- `006 <006-whole-sign-off.rst>`_: the first whole sign-off runs of both
  levels, the closing stage, and the tries at the clock skew.
- `007 <007-slice-signed-off.rst>`_: both levels rebuilt; the slice signed off,
  the top's sign-off and the own checks on the routed pair. The excerpts of the
  sign-off reports are in ``reports/``.
- `008 <008-bench-seeds-and-mutants.rst>`_: the random run over seeds 1 to 60,
  the arbiter's wait check, the mesh out backpressure case and the mutant checks
  of both levels.
- `009 <009-outline-and-clock.rst>`_: the slice at 54% after the closing
  stage's hold buffers were traced, the top on the 153,000 um2 outline with
  its load ports in columns, gather entries under their slices, M7 straps and
  the trunk delay, and the whole sign-off runs of both levels.
- `010 <010-clock-fixes-and-release.rst>`_: the top's clock fixes in the
  closing stage that closed its last setup miss, the record, and the release
  run of both levels from a clean checkout.
- `011 <011-mutant-proofs.rst>`_: formal proofs that top mutant 7, and slice
  mutant 22 for resets of two cycles or more, are equivalent to the RTL.
- `012 <012-scan-en-against-the-cluster-clock.rst>`_: the closing stage of the
  top reads ``scan_en`` 60 ps later, which closes the flat timing against the
  cluster's clock, and the release run of that layout.
- `013 <013-clock-windows.rst>`_: the clock window stage, which puts every
  port register within 550 to 600 ps and every sink under 600 ps, the
  hold-buffer share it cost, and the release run of that layout.
- `014 <014-mutant-tests.rst>`_: a proof of slice mutant 1, the FIFO check that
  catches top mutant 15, and a bounded check of slice mutant 108.
- `015 <015-margin-recovery.rst>`_: the top's cells counted by stage and
  purpose, hold repaired on extracted wires alone, a derived minimum input
  budget, the slice's SRAM clocks, trims in the window stage, the middle
  channel, and the release run of that layout.
- `016 <016-spare-cells.rst>`_: spare cells in both levels, the spare map and
  report, the credit table's region, the slice signed off with its spares, and
  the top's route past descriptor SRAM 1, which no placement with the spares
  closed.
- `017 <017-slice-ordering.rst>`_: the slice's ordering mend and its tests, the
  slice's pins from a list, the top laid out and closed against release 1.2's
  slice and repaired against the mended one, and the record runs of both
  levels.
- `018 <018-slice-clock-repair.rst>`_: the slice's clock repair stage on the
  routed slice, the trials of its tree, the output hold margin in the top's
  block repair stage, and the release run of that layout.
