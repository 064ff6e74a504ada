==========================================
017 Slice ordering mend and its layout
==========================================

Two ordering faults of the slice returned wrong load results at both levels.
This run mends them in the RTL, adds testbench runs that fail on the old RTL,
and lays the mended slice out. Every figure is at SS (0.63 V, 100 C) unless FF is
named.

The faults and the mend
=======================

An evicting push's decision took a victim entry but left the chosen way valid
until the push's own line write. Loads of the evicted line missed only while the
victim entry matched them, and that ended with the WRITEBACK's second beat. A
load after the WRITEBACK could then hit with the evicted data, against Loads
rule 2 of the interface specification. The decision now asserts ``invalidate``
for the chosen way (``psb_lookup_control.sv``).

The write queue held its head only for a victim read of its way or a live victim
entry of its line. A younger push of a line could be written and popped while
the older push, flagged by a snoop, still held its answer, and loads after the
pop missed, against Slice rule 6. The queue now also holds its head while an
older push entry of the same line is written and not yet committed, or held for
its flagged answer (``psb_write_queue.sv``). Commit 0fb4aaf.

The tests
=========

Two testbench runs and one check were added (commits 2f77d1a to 747e5b8):

- ``writeback_loads``: the stress of a full stash with mesh out held for 800 of
  every 2,300 cycles and new lines pushed into full sets, then 12 directed
  cases in which an evicted line's data leaves as a WRITEBACK, or as a snoop or
  refill answer that took the unsent writeback, while its evicting push waits to
  be written; the line is loaded every cycle after.
- ``flagged_pair``: two writebacks fill a consumer's gather beats under a held
  mesh out, push P1 of X is flagged by a snoop 0 to 3 cycles later, and push P2
  of X follows 15 cycles after the snoop; loads of X after P2's pop must hit,
  and P2 must not pop before the writebacks ahead of the snoop answer leave.
- ``tb/psb_answer_order_check.sv``, bound into each slice: a push that arrives
  after a snoop or refill notice of its line posts its descriptor only after
  that request's data answer has left ``rsp_``.

``make sim-entries-32`` runs both, and random seeds 1 to 3, on a top built with
32 push entries per slice. The results, from the testbench's own runs:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of c98de05
     - RTL of 0fb4aaf
   * - ``make sim-verilator`` (11 runs)
     - 5 fail: ``writeback_loads``, ``flagged_pair``, ``collide_b``, random 2
       and 3
     - 11 pass
   * - ``make sim`` (11 runs)
     - the same 5 fail
     - 11 pass
   * - ``make sim-entries-32``
     - ``writeback_loads``, ``flagged_pair``, random 3 fail
     - 5 pass
   * - sign-off ``design,bench`` on a copy
     - the two new runs fail
     - 15 of 15 pass

``collide_b`` and random 2 and 3 fail on the old RTL only through the order
check, which the sign-off's bench cannot bind. The first messages on the old RTL
were ``consumer 0 load of line 000000042 hit with push 265 after it left mesh
out`` and ``consumer 0 load of line 000000084 missed where it must hit``.

Weaknesses of these tests: the random stress alone catches the first fault only
at some seeds (5, 10, 11 and 12 of 1 to 12 at 32 entries; 2, 4 and 7 at 8), so
the directed cases carry the run. The flag path needs snoop delays of 0 to 3
cycles; at 4 to 9 P1 was written before the snoop came and the old RTL passed.
The strict rule that P2 posts only after P1's answer is checked by the bound
check alone; the sign-off's bench sees the weaker rule at the top's ports.

The layout
==========

A new run from synthesis of the mended RTL did not route the top. Three causes
came out in turn:

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Top at global route
     - Top after the route
     - After the closing stage
   * - slice pins placed by the pin placer
     - ee84a4a
     - overflow up to 139% at (176.7, 31.9) um, stopped
     -
     -
   * - slice pins from a list, top against the mended slice
     - 34d4c44
     - overflow left to detailed routing
     - 1,082 violations, 1,035 of them at x 160 to 180 um
     - not run
   * - top laid out against release 1.2's slice
     - 26cc0ab
     - as release 1.2
     - 29 violations, as release 1.2
     - 0 violations, setup -54.4 ps against the mended slice's views
   * - closed against release 1.2's slice, then repaired
     - e0cf2a2
     - as release 1.2
     - 29 violations
     - 0 violations, setup +21.1 ps and hold +12.0 ps against the mended slice

The mended slice's pins moved with its netlist, since the pin placer places them
by connectivity, and the top's buses then crowded descriptor SRAM 1 more than
on release 1.2. ``scripts/pin_places.tcl`` wrote the pins of release 1.2's slice
floorplan into ``flow/psb_slice_pins.txt``, and the slice's floorplan now places
every pin from it: the mended slice's abstract LEF then equals release 1.2's to
the byte (sha256 6d0959a5...).

The top still reads the slice's timing views in synthesis and in every layout
stage, so its netlist and placement followed the new views, and the route past
SRAM 1 left 1,082 violations. A build of commit a322c30 on this machine gave
slice views equal to release 1.2's hand-off to the byte, and its top's netlist,
placement and tree database equalled those of the next build. So the top is now
laid out against release 1.2's slice: make builds it in ``build/base`` from a
copy of the RTL with ``flow/psb_slice_base.patch``, and its views equal release
1.2's hand-off. The top's route then left the same 29 violations as release 1.2.

The closing stage run against the mended slice's views started at -157.2 ps and
ended at -54.4 ps with the router clean. Its worst path was the gather's
``read_pointer[6]`` to ``mesh_out_valid``, launched at 598.1 ps and captured at
527.3 ps: the stage's clock fixes moved ``read_pointer[2]`` alone, where on
release 1.2 they moved the read pointers that limit this path. The two slices
meet the same budgets, but their port timing differs widely, for example at
``psh_data[120]``:

.. list-table::
   :header-rows: 1

   * - SS view, smallest load
     - hold (rise)
     - setup (rise)
   * - release 1.2's slice
     - -45.0 ps
     - +108.0 ps
   * - mended slice
     - +93.2 ps
     - -31.4 ps

So the closing stage now reads release 1.2's slice too, and a block repair stage
(``flow/block_eco.tcl``) reads the closed database with the mended slice's views
and repairs setup and hold on the extracted wires, with no clock fix.

On the build of e0cf2a2 the closing stage against release 1.2's slice ended with
the router clean, setup +21.1 ps and hold +12.0 ps, as on release 1.2. Read with
the mended slice's views, the closed top started the block repair stage at hold
-76.6 ps, on paths into the slices' ports; two repair rounds added 283 hold
buffers and 46 repair cells (``reports/cell_census_017.txt``) and ended with the
router clean, setup +21.1 ps and hold +12.0 ps. The stage took 24 s; the top's
route took 1,381 s, its window stage 1,242 s and its closing stage 1,000 s.

The layout stages' inputs have not changed since e0cf2a2; later commits changed
the testbench, the documents, the pending list and the census target.

Sign-off
========

``signoff run signoff/psb_slice.toml --record`` on the slice of this layout
gave **SIGNOFF PASS psb_slice** (27 checks passed), at commit 26cc0ab with the
testbench's nine runs, and ``--only design,bench,mutants`` with the eleven runs
passed again. ``signoff run signoff/psb_top.toml --record`` on the top gave
**SIGNOFF PASS psb_top** (28 checks passed; lock, frozen, antenna, rebuilt, faults and record not applicable). Both wrote their figures into
``runs/signoff.csv``. No ``--release`` run was made. The first top run was
stopped at ten minutes: the pending rows of runs/016's top with spares stood
under checks that now pass, which the sign-off fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs/015)
     - This run
     - Limit
   * - slice setup at SS, hold at FF
     - +156.3 ps, +7.6 ps
     - +105.2 ps, +11.1 ps
     - at least 0
   * - top setup at SS, hold at FF
     - +20.2 ps, +10.1 ps
     - +21.0 ps, +10.1 ps
     - at least 0
   * - flat setup at SS and hold at FF against the mean, ``func``
     - +21.1 ps (SS), +10.5 ps (FF)
     - +7.0 ps (SS), +12.0 ps (FF)
     - at least 0
   * - output hold against the cluster's clock at FF
     - +13.0 ps
     - +8.5 ps
     - at least 0
   * - latest sink, skew at SS
     - 588.7 ps, 56.4 ps
     - 598.4 ps, 66.1 ps
     - at most 600 ps, 100 ps
   * - slice insertion alone, in place
     - 214.5 ps, 197.6 to 201.8 ps
     - 221.0 ps, 202.1 to 206.5 ps
     - 196 ps within 25 ps
   * - hold buffers, slice and top
     - 4.60%, 4.88%
     - 4.29%, 5.09%
     - at most 10%
   * - routed cells, slice and top
     - 41,917, 55,349
     - 41,508, 55,678
     - ceilings 50,000 and 32,000
   * - power, slice and top
     - 52.16 mW, 252.7 mW
     - 52.27 mW, 253.1 mW
     - stated
   * - static IR drop, slice and top
     - 0.759%, 1.86%
     - 0.759%, 1.86% (VSS), 1.44% (VDD)
     - 0.8%, 2.2%

The excerpts are ``reports/psb_slice_017_record.txt`` and
``reports/psb_top_017_record.txt``; the own checks' reports are
``reports/clock_report_017.txt`` and ``reports/flat_timing_017.txt``, and the
top's census ``reports/cell_census_017.txt``. ``make handoff`` in the same
build at commit 090141c wrote the manifests ``reports/handoff_psb_slice_017.txt``
and ``reports/handoff_psb_top_017.txt`` without running any layout stage again,
so that commit's layout inputs equal those of e0cf2a2. Every own check passed but the
slice's stated insertion in ``make own-clock`` (221.0 ps against 196 ps within
25 ps), and every self-test failed on its bad input (``make own-selftest``).

Left
====

- The slice alone misses its stated insertion by a hair (221.0 ps against at
  most 221 ps): its tree stands 6.5 ps later than release 1.2's on the new
  placement. The stated figure feeds the top's tree, so it was not changed.
- The latest sink moved from 588.7 to 598.4 ps, in slice 1, since the mended
  slices' trees are later; the flat setup against the mean fell from +21.1 to
  +7.0 ps and the output hold at FF from +13.0 to +8.5 ps. Each still meets
  the specification; release 1.2's own bars of 590 ps and 8 ps are not met.
- Mutants: the slice's draw leaves survivors 1, 21, 29 and 108 with the eleven
  runs, and the top's 7 and 15. The draw's numbers moved with the RTL: 21 is
  the arbiter's reset of ``return_lookup``, 22 in runs/004, which ``make
  formal`` proves. Survivor 29 is new: bit 3 of ``~victim_sending`` held at 0
  in the lookup control's ``cancellable`` term keeps an unsent writeback in
  victim entry 3 from being cancelled or turned into an answer, and no run
  fills all four victim entries and then pushes or snoops the fourth's line.
  That test is not written yet.
- The top is tied to release 1.2's slice views for its layout. A slice change
  that moves its port budgets needs a new top layout, and the route past
  descriptor SRAM 1 then has to be closed again (runs/016).
- No ``--release`` run was made of this commit.
