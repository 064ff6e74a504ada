====
Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, 10% more on the SRAMs and 33 ps of setup
uncertainty. Until the clock tree is built, clocks are ideal; after it they are propagated. Cells are the placed
instances without taps and fill, and area is their cell area. Overflow and DRC
counts stay empty until the design is routed.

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

Records
=======

- `001 <001-first-placement.rst>`_: first placement of both levels, and the
  choice of ``PENDING_ENTRIES``.
- `002 <002-placement-8-entries.rst>`_: both levels placed with 8 entries.
- `003 <003-snoop-order.rst>`_: the random run that failed at 8 entries.
- `004 <004-mutants.rst>`_: the mutant checks and the survivors they left.
- `005 <005-first-full-pass.rst>`_: the first pass through the clock tree and
  routing, and the project's own checks on it.
- `005 <005-first-full-pass.rst>`_: the first pass through the clock tree and
  routing, and the project's own checks on it.
