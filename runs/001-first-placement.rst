======================================
001 First placement and entry count
======================================

Both levels were synthesized and placed at full size with ``PENDING_ENTRIES``
at 16, the planned value. The slice was sized from its synthesis at 54%
utilization, and the top placed the four slices as macros from their placed
views.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Registers
     - Cells placed with repair
     - Buffers
     - WNS (ps)
   * - slice
     - 46,664
     - 15,704
     - 50,983
     - 10,411
     - +89.5
   * - top
     - 35,102
     - 13,888
     - 42,246
     - 12,142
     - +116.0

Four slices and the top came to about 246,000 placed cells, against the
116,000 of the requirements, and the slice alone was over its ceiling of
50,000. The line buffers are most of the slice: 16 push entries and 4 victim
entries of 512 flops each are 10,240 of its 15,704 registers.

A trial synthesis of the slice with 8 entries gave 33,650 cells and 10,937
registers. 8 is the smallest accepted value and the one nearest to 116,000, so
``PENDING_ENTRIES`` was set to 8 (commit 5f87e08). The top's own logic, at
about 45,000 placed cells, stays over its ceiling of 32,000 and its estimate of
16,000. Its largest parts are the gather's beat buffers (4,848 flops) and the
credit table (4,096 flops); neither depends on the entry count.
