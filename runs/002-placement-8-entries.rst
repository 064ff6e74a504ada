===================================
002 Placement with 8 entries
===================================

The flow ran from a clean checkout of commit 58f8f06 through global
placement of both levels, as the CI runs it (four threads for layout).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - cells at synthesis
     - 34,151
     - 36,737
   * - registers
     - 10,937
     - 14,121
   * - cells placed with repair
     - 36,941
     - 44,806
   * - buffers and inverters added
     - 8,415
     - 13,856
   * - clock gates
     - 24
     - 293
   * - SLVT share of cells
     - 4.5%
     - 5.0%
   * - utilization
     - 53.3%
     - 75.6% (with the slices)
   * - WNS, ideal clocks (ps)
     - +135.3
     - +87.4
   * - worst hold before repair (ps)
     - -13.4
     - -8.8

The slice's worst path runs from the ``scan_en`` port (555 ps of budget)
through seven buffers to a scan enable pin, which leaves 135 ps. The top's
worst paths at the previous run were the pop event from the north strip into
an 8-bit ring counter (+25 ps) and the gather's read pointer into
``mesh_out_valid``. Four slices and the top now come to about 192,600 placed
cells.

The slice's eight chains hold 1,367 or 1,368 flops each. The placed slice netlist
was proved equal to the RTL in 16 s, with ``scan_en`` held low. The early
sign-off checks (constraints, exceptions, taps) passed on both placed DEFs.

Not run: the clock tree, routing, extraction and every sign-off check after
placement.
