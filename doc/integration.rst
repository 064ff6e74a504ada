=============================
Glasgow-PSB integration notes
=============================

Glasgow-PSB is placed once in each cluster, 604 x 253.8 um, with its long north
edge under the four consumer cores and its south edge facing the mesh router.
Each consumer's load and pop ports sit on the north edge above that consumer's
slice. Mesh, snoop, clock, reset and scan pins are on the south edge with
``core_clk`` at the centre. The register ring enters on the west edge and
leaves on the east. These notes give what the cluster can rely on and what it
must provide. The ports and registers are specified in the Glasgow-PSB
interface specification, and the floorplan and budgets are derived in the
Glasgow-PSB specification.

Clock insertion
===============

The cluster balances the cores and the mesh router to 600 ps of ``core_clk``
insertion at SS, and the block's flat insertion, from its ``core_clk`` pin to
every flop and SRAM clock pin, stays at or below that figure. It is built to
about 500 ps at SS, 280 ps inside each slice and about 220 ps in the top, with
skew at or below 100 ps across both levels. Insertion delay is never raised to
buy setup.

Because the cluster's clock arrives about 100 ps after the block's own, every
``core_clk`` port is also timed against an external clock with the cluster's
600 ps insertion. At FF that check uses 600 ps scaled by the block's own ratio
of fast to slow insertion, until you give the cluster's own fast figure. The
measured insertion and skew come from the clock report of the routed
top (``make own-clock``), and the check runs in the flat-timing script
(``make own-flat``). On the routed design of runs/007 the flat insertion is
489.2 ps at most and the skew 112.7 ps, over its limit; against the cluster's
clock, inputs miss setup by up to 158.5 ps and outputs miss hold by up to
157.8 ps at SS. Both are open.

``ring_clk`` is asynchronous to ``core_clk`` and needs no balance against it or
against the cluster.

Port budgets
============

Budgets count from the block's mean clock arrival, with uncertainty of 33 ps
for setup and 10 ps for hold. Every port is timed with a ``BUFx4_ASAP7_75t_L``
driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Ports
     - ``func``, in and out
     - ``shift``, in and out
     - Left to the block against the cluster's clock at SS
   * - ``mesh_*``
     - 555 ps
     - 4.0 ns
     - inputs 423 ps to the first register
   * - ``snoop_*``
     - 500 ps
     - 4.0 ns
     - inputs 478 ps
   * - ``cons*``
     - 445 ps
     - 4.0 ns
     - inputs 533 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 2.0 ns
     - 4.0 ns
     - not affected
   * - every ``core_clk`` output
     -
     -
     - at least 110 ps from the clock to the pin, for hold

The load port is the only path through the block without a register between
its pins and the slice. Its inputs are captured and its outputs launched by
registers inside slice N, which belong to the same balanced group as the top's
port registers.

Slice budgets and hold
======================

Each slice carries port budgets derived from its distance to the other end in
the top, listed in the Glasgow-PSB specification under Slice port budgets. The
top holds the other part of each path. Every top-to-slice signal except the
load port runs from a flop to a flop, so hold on these buses depends on the
clock skew between a top register and a slice register, which is at most the
50 ps that each budget allows. The slice is built with a minimum input delay of
0 ps at its pins, so it closes hold on its own for data launched at the mean
arrival. Hold is closed flat at FF with extracted parasitics and 5% on-chip
variation across both levels, and the hold buffers that this adds count toward
the 10% ceiling on hold buffer area.

Power
=====

The top's supply meshes are on M8 and M9, and they drop through via stacks onto
each slice's supply pins on M6 and onto M5 and M6 straps in the strips and
channels. M7 carries signals only, apart from those via stacks. The static IR
limit of 3% per rail is split, 0.8% inside a slice and 2.2% at the top. The
top's share was set with bump-sized feeds on its M9 straps at a regular pitch,
so the chip's bumps must reach M9 at a similar pitch for the share to hold. The
SRAMs draw an estimated 88 mW in all (20 mW per slice, 8 mW in the top).

The slice abstract
==================

The slice is hardened once and placed four times, ``u_slice0`` to
``u_slice3``, west to east at a pitch of 146 um, all R0. Its abstract has the
138.5 x 175.5 um outline, obstructions on M1 to M6, signal pins on M3 and M5 along
the north and south edges, ``core_clk`` at the middle of the south edge, and
supply pins on M6. The top routes over the slices on M7 only.

Its timing views, one per corner, are each written in a session of their own,
because a session with several corners loaded gives the fast view the slow
clock-to-output. They are written from an SDC without the slow library's
driving cells, and they carry the slice's stated insertion of about 280 ps,
which the top's tree takes into account when it balances to the slices' sinks.
The top is timed with these views, so its own report leaves out the paths
inside the slices. The flat-timing script times both levels together with
extracted parasitics.

What the chip must guarantee
============================

- Mesh out drains independently of mesh in. The mesh carries the block's
  responses, writebacks and credits in a class of their own, because every wait
  inside the block ends once mesh out drains.
- The credit limits of each consumer sum to at most 128, the ring depth. The
  reset value of 2 for each of the 64 producers sums to exactly 128. A larger
  sum lets a post find its ring full, and the post is then dropped and counted.
- A line that one consumer's slice may hold is pushed again only to that
  consumer. To move it to another consumer, the producer first regains it
  through the directory, whose snoop takes it from every slice. Otherwise two
  slices own the line.
- A refill notice goes to the consumer whose slice may hold the line, or the
  L2 reads stale memory.
- ``DIR_NODE`` is written before the first writeback or snoop response that
  must reach the directory. Its reset value sends them to node 0.
- Producers push only within their credits, and a push beyond them is dropped
  and counted. After a core reset of the block, producers start again from
  their full credit, because the block's counters restart at 0.
- ``core_rst_n`` is asserted only together with the cluster's reset, since
  owned lines, unanswered snoops and credits in flight are lost in it.
- Each reset is held low for at least 20 ns with both clocks running, and both
  resets are asserted when ``test_mode`` falls.
- The register ring's master keeps the framing, accepts response error, and
  leaves at most four requests for this node unanswered before the node holds
  the ring.

Scan
====

There are 36 chains, each with its own ``scan_in`` and ``scan_out`` pin on the
south edge. Chains 0 to 7 are in slice 0, 8 to 15 in slice 1, 16 to 23 in slice
2, 24 to 31 in slice 3 and 32 to 35 in the top. They shift at 100 MHz with
``scan_en`` and ``test_mode`` at 1, and a slice chain holds about 1,240 flops.
