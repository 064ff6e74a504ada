=======================================
006 Whole sign-off runs and closing stage
=======================================

The slice and the top went through the whole sign-off command for the first
time. Figures are at SS with 5% OCV unless named otherwise; run times are with
six sign-off jobs beside one layout run of eight threads.

Slice, first whole run
======================

The first whole run (24 minutes, on the slice routed in runs/005) passed 23
checks and failed five::

  structure  57 combinational loops, 57 nets with drivers that can fight
             (dsc_desc[0] ...), 5 unread inputs (ld_addr[3:0], test_mode)
  equiv, rtl 57 of 496 outputs differ (ld_ready, dsc_desc[0] ...)
  gatesim    0 of 18 items: psb_desc_ring.sv:135 from seed2 and all ones
  record     no row for psb_slice in runs/signoff.csv

The loops, fighting drivers and differing outputs had one cause. Port buffering
leaves the port's old name on the net inside the buffer, and the layout named
the port's own net ``port_net_N``; the sign-off joins a pin to the net of its
name, so it read each buffer's input and output as one net. The final stage now
names each port's net as its port (65 nets in the slice). The unread inputs are
so by the interface (a load ignores its byte offset; the slice has no
synchronizer for ``test_mode`` to bypass) and are listed under [[allow]].

The gate-level runs start every register from random values and from all ones.
The RTL's invariant checks then fired at the first edge, before the reset had
passed the synchronizers. Each checking module now arms its checks after five
reset cycles in a row; all nine bench runs pass in Verilator from zero, all-ones
and two random starts, and synthesis gives the same slice netlist.

Slice, second whole run
=======================

On the slice with the closing stage (below), renamed port nets and the new RTL
(commit 8f04f1a), the whole run (23 minutes) passed 26 checks, wrote the figures
to ``runs/signoff.csv`` and failed one. The excerpt is
``runs/reports/psb_slice_006.txt``::

  slack      setup +112.0 ps at SS (scan_en into a clock gate), hold +15.1 ps
  clocks     skew at the ports 18.5 ps, clock slew 41.6 ps at TT
  ir         VDD 0.667%, VSS 0.743% (at most 0.8%)
  routing    0 violations, 0 opens, 0 shorts
  drc, lvs   pass (the deck on 51 of 252 windows; LVS traces metal to pins)
  mutants, coverage, bench, crossings, equiv, rtl, structure: pass
  gatesim    17 of 18: final netlist, resets, from every start

In ``resets`` the routed netlist pulsed ``ld_rvalid`` while ``test_mode`` was
high: its chains load every flop during shift, which the RTL cannot show. The
bench had asked for idle ports for the whole reset. The interface now leaves the
ports unjudged during shift, asks for the resets to be held 20 ns past the fall
of ``test_mode``, and counts the reset edges again from that fall (row S7 of the
design review); the bench follows it.

Closing stage
=============

The detailed route of the top stops after five rounds where its last violations
sit at pins and supply wires (DRT-9910). On one routed top, a further call with
a 900 s limit took 356 violations to 2. The flow now has a stage ``eco`` after
routing: it routes further where violations remain, then repairs setup and hold
on extracted wires, each round routed and extracted again, and the final stage
and the views start from it. On the slice it found no router violation and
repaired hold from 10.3 to 15.9 ps at FF with 973 buffers.

Top, first whole run
====================

The top, routed with the closing stage at the flow of commit 8f04f1a (setup
+21.3 ps at SS and hold +10.2 ps at FF in the flow, 0 router violations after
the closing stage took 248 to 0), went through its first whole run: 96 minutes
with four jobs, 62 of them in the DRC deck on 318 windows and the mutants. It
passed 21 checks, among them grid, lvs, equiv, rtl, routing (0 violations),
parasitics, corners, clocks, sdc, power (247.8 mW), ir (VDD 0.864% and VSS
0.973% against 2.2%), bench, coverage and mutants. The excerpt is
``runs/reports/psb_top_006.txt``. It failed::

  structure   4 lockup latches, bit 63 of each pop descriptor (constant 1),
              mesh_in_side[63:62] and snoop_addr[5:0] (unread), not listed
  crossings   253 crossings with no [[crossing]] entry
  slack       hold in shift -26.1 ps at SS, core_rst_n to the core reset
              synchronizer's first stage
  electrical  slew up to 387 ps against 320 ps on a consumer 3 pop net;
              316 consumer load ports meet a slice's pins with no buffer
  exceptions  the two lockup latch exceptions matched no path
  gatesim     resets on the final netlist, psb_slice_egress.sv:303 from every
              start: the slices run as RTL there, and the top's chains drove
              their reset during shift
  levels      the slice's report was older than its RTL
  drc         M7.W.2: 277 markers; V6.S.1-2-3: 104,477 markers

The structure items are as the interface specifies and are now listed with
their reasons; the crossings are listed by scheme (reset synchronizers, Gray
pointers and flags, FIFO words qualified by their pointers). In shift the first
synchronizer stage takes its chain input, so hold from the reset pin to it is
dropped there, with the scan shift simulation as the proof. Repairs now keep
20% of each slew limit and 10% of each load limit in hand, and the slices'
checks are held off while ``test_mode`` is high. Port buffers on the consumer
load ports were tried and taken back (runs/007). The latch exceptions matched a path on the
next layout (a lockup latch into a ring_clk flop, -345.6 ps without them), so
they stay; which exceptions match depends on where stitching puts the latches.

Both DRC rules come from the top's power grid. The M6 and M8 straps run the same
way and lie on one another, and the stacked connection between them draws a
continuous M7 strip along each strap (M7 is vertical, and its horizontal width
is limited to 640 nm) and rows of 288 nm V6 bar cuts 34 nm apart, against 45 nm.
The cure is vertical M7 straps at a pitch, joined to M6 and to M8 at their
crossings, with a V6 cut pitch of at least 0.34 um along the strap. It is not
built: a top rebuild and its DRC take about two hours, and the item
stays open in ``signoff/pending``.

Clock skew across both levels
=============================

The clock report measured the flat skew on each rebuilt top: 115.9 ps (runs/005),
112.9, 106.8 and 112.7 ps, against 100 ps. The latest sinks each time lay in the
south strip under slice 2 (consumer 2's descriptor ring and its SRAM, or the
gather's entries of slice 2), and the earliest were slice registers. Three
changes were tried on their causes:

- Evening out the tree once the SRAM clock pins hang on it took the spread of
  the top's own sinks at placement from 81.8 to 64.4 ps; kept.
- A BUFx12f driving each descriptor SRAM clock pin, whose 25 fF had made it the
  latest sink behind a copy of a BUFx4 leaf; kept.
- Buffers in front of the slices' clock pins until each slice's registers meet
  the mean of the top's; kept, though on the last layout the slices already met
  it and none was added.

After routing, the leaf that drives consumer 2's ring hung 115 um below its
parent in the channel beside slice 2, and that one wire made it about 45 ps later
than the bulk of the top's sinks. Two tries on it were dropped: evening out the
routed tree (the tool's round read 160.5 ps of skew against 126.9 ps before, and
was undone), and a 60 um bound on the tree's wire lengths (the mean insertion
rose from about 400 to 530 ps at placement, with 104 ps of skew in the tree).
The skew stays open.
