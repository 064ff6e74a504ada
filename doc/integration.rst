=============================
Glasgow-PSB integration notes
=============================

Glasgow-PSB is placed once in each cluster, 604 x 251.1 um, with its long north
edge under the four consumer cores and its south edge facing the mesh router.
Each consumer's load and pop ports sit on the north edge above that consumer's
slice. Mesh, snoop, clock, reset and scan pins are on the south edge with
``core_clk`` at the centre. The register ring enters on the west edge and
leaves on the east. These notes give what you can rely on when you place the
block in the cluster and what the cluster must provide. The ports and registers
are specified in the Glasgow-PSB interface specification, and the floorplan,
clock plan and budgets are derived in the Glasgow-PSB specification.

Figures marked (estimate) rest on the slice's abstract or on the SRAMs'
typical-only models. That covers every timing figure of a path through an SRAM
or through the slice's timing view, every clock arrival that includes an SRAM
clock pin, and every power and IR figure, which rest on the stated SRAM power.
Each measured figure names the run that made it. The layout of runs/018 is the
last one measured: the mended slice with its clock repair, and the top laid out
and closed against release 1.2's slice and repaired against the repaired one. Figures of
the outline and pins, which it did not change, still name runs/009 or
runs/012.

Outline and pins
================

The die is 604 x 251.1 um (151,664.4 um2), with its origin at the south-west
corner. Pins on the north and south edges are on M5 and pins on the west and
east edges on M4. The pin placer puts each pin within the stretch of its group
below, and the top's LEF in each hand-off gives every pin's exact place.

.. list-table::
   :header-rows: 1
   :widths: 10 48 26 16

   * - Edge
     - Ports
     - Stretch (um)
     - Pins
   * - north
     - ``cons0_ld_*``
     - above slice 0's ``ld_*`` pins, each in its pin's column (x 10.0 plus the pin's x in the slice)
     - 172
   * - north
     - ``cons0_pop_*``
     - x 11.0 to 27.0
     - 66
   * - north
     - ``cons1_ld_*``
     - above slice 1's ``ld_*`` pins, each in its pin's column (x 158.5 plus the pin's x in the slice)
     - 172
   * - north
     - ``cons1_pop_*``
     - x 159.5 to 175.5
     - 66
   * - north
     - ``cons2_ld_*``
     - above slice 2's ``ld_*`` pins, each in its pin's column (x 307.0 plus the pin's x in the slice)
     - 172
   * - north
     - ``cons2_pop_*``
     - x 428.5 to 444.5
     - 66
   * - north
     - ``cons3_ld_*``
     - above slice 3's ``ld_*`` pins, each in its pin's column (x 455.5 plus the pin's x in the slice)
     - 172
   * - north
     - ``cons3_pop_*``
     - x 577.0 to 593.0
     - 66
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 12.0 to 22.0
     - 16
   * - south
     - ``scan_in[15:8]``, ``scan_out[15:8]``
     - x 160.5 to 170.5
     - 16
   * - south
     - ``snoop_*``
     - x 172.0 to 200.0
     - 42
   * - south
     - ``mesh_in_*``
     - x 202.0 to 294.0
     - 322
   * - south
     - ``core_rst_n``, ``scan_en``, ``test_mode``
     - x 296.0 to 300.0
     - 3
   * - south
     - ``core_clk``
     - x 302.0
     - 1
   * - south
     - ``mesh_out_*``
     - x 305.0 to 397.0
     - 322
   * - south
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - x 399.0 to 412.0
     - 8
   * - south
     - ``scan_in[23:16]``, ``scan_out[23:16]``
     - x 433.5 to 443.5
     - 16
   * - south
     - ``scan_in[31:24]``, ``scan_out[31:24]``
     - x 582.0 to 592.0
     - 16
   * - west
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n``
     - y 60.0 to 191.1
     - 20
   * - east
     - ``ring_out_*``
     - y 60.0 to 191.1
     - 18

Each consumer's load pins stand in the columns of the slice's ``ld_*`` pins
that they feed, so each load wire runs straight through the north strip. Each
scan pin group stands under the outer end of its slice, nearest the
slice's own scan pins.

Clock
=====

``core_clk`` enters at the middle of the south edge. The block assumes that
the cluster delivers the clock to the neighbouring cores and to the mesh router
600 ps after the moment at which it reaches this pin at SS, the cluster's
balance point, and its own sinks are placed there. At FF it assumes
600 ps x L(FF) / L(SS), the block's own ratio of fast to slow mean insertion
(362.8 ps on runs/018), until you state the cluster's fast figure. Skew is
counted across both levels, from the earliest to the latest sink of the block.
Each sink counts at its mean arrival, midway between its early and late
arrival.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Insertion from the ``core_clk`` pin
     - Plan at SS
     - runs/018 at SS
     - runs/018 at FF
   * - every flop and SRAM clock pin
     - 500 to 600 ps
     - 532.3 to 588.9 ps
     - 315.3 to 365.7 ps
   * - mean of all sinks
     - about 565 ps
     - 565.8 ps
     - 342.1 ps
   * - registers on ``core_clk`` port paths
     - 550 to 600 ps
     - 552.1 to 586.5 ps
     - 325.4 to 359.6 ps
   * - skew across both levels
     - at most 100 ps
     - 56.6 ps
     - 50.4 ps
   * - latest late arrival, 5% derate on the whole clock path
     - not a bar
     - 630.9 ps
     - 390.6 ps

The trunk between the pin and the first branch carries 13 clock buffers, and
``ring_clk`` has a trunk of its own that brings its registers to the same mean,
because the tester drives both clocks in step in shift. Each slice's clock pin
arrives at 367.6 to 371.0 ps at SS (runs/018), so that its load port and scan
registers stand over 550 ps and its latest sink, 218 ps behind the pin, under
600 ps.
After routing, the leaves of the top's own port registers that stood under
550 ps were raised to it, and the latest leaves were brought under 590 ps. The
top's closing stage then moves registers that launch paths near its setup
margin to earlier leaves, and puts buffers in front of early leaves whose
registers capture such paths (Glasgow-PSB specification, Clock plan); on
runs/017 it found no path near the margin and moved nothing. A later change to
the clock must keep the arrivals that these stages set. The derate is not held to the 600 ps cap: the ports' timing against the
cluster's clock, with on-chip variation on the whole clock path, carries it,
and passes at SS and FF (runs/018).

The clock report (``make own-clock``, in ``build/own/clock_report.txt``) is part
of the hand-off. It gives these figures at SS and FF, each port interface's
registers with their arrivals, and the count of sinks and port registers
outside their windows at SS. ``ring_clk`` is asynchronous to ``core_clk`` and
needs no balance against it or against the cluster.

Port budgets
============

Budgets count from the block's mean clock arrival, with uncertainty of 33 ps
for setup and 10 ps for hold in both modes. Every port is timed with a
``BUFx4_ASAP7_75t_L`` driver and a 5 fF load. The minimum budget of every data
port is 0 ps in and out, as the specification's port limits require.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 12 20 22

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Left to the block against the mean (``func``)
     - Left against the cluster's clock at SS (plan)
   * - ``mesh_*``
     - core
     - 555 ps
     - 4.0 ns
     - 523 ps
     - inputs 488 ps
   * - ``snoop_*``
     - core
     - 500 ps
     - 4.0 ns
     - 578 ps
     - inputs 543 ps
   * - ``cons*``
     - core
     - 445 ps
     - 4.0 ns
     - 633 ps
     - inputs 598 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - core
     - 333 ps
     - 4.0 ns
     - 745 ps
     - inputs 710 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ring
     - 2.0 ns
     - 4.0 ns
     - 2,967 ps
     - not affected
   * - every ``core_clk`` output
     -
     -
     -
     - at least 10 ps for hold
     - at least 45 ps from the clock to the pin, for hold

The column against the mean is what the block keeps from an input pin to its
first register's setup, or from its last register's clock to an output pin:
the period less the uncertainty and the budget. Against the cluster's clock,
every ``core_clk`` port shifts by D, the cluster's 600 ps less the block's mean
arrival, which the plan puts at about 35 ps at SS. Inputs lose D of setup and
outputs need D more of hold. The flat-timing script (``make own-flat``) times
both, in ``func`` and ``shift`` at SS and FF.

Minimum input budget
--------------------

The specification's port limits hold every input's minimum budget at 0 ps or
less, and the sign-off's ``sdc`` check fails a larger one, so the constraints
keep 0 ps. The cluster's clock would allow more, and this derivation is given for
the cluster's own timing. A ``mesh_*``, ``snoop_*`` or ``cons*`` input is
launched by a register of the cluster, clocked at the cluster's balance point E.
The earliest time, after the block's mean arrival L, at which that register's
data can reach the pin is

    earliest arrival = (E - L) + clock to output + wire

with early derate on the launching register and on the reference register's
clock path. The terms at each corner:

.. list-table::
   :header-rows: 1

   * - Term
     - SS
     - FF
   * - E - L, the cluster's balance point after the block's mean arrival
     - at least 0 ps
     - at least 0 ps
   * - clock to output of the fastest flop in the kit (``DFFHQNx1_ASAP7_75t_SL``,
       QN falling, at the smallest slew and load in its table)
     - 39.4 ps
     - 22.3 ps
   * - the same with the 5% early derate
     - 37.4 ps
     - 21.1 ps
   * - wire outside the block
     - taken as 0 ps
     - taken as 0 ps
   * - earliest arrival after L, the smaller corner rounded down
     - 20 ps
     - 20 ps

E - L is at least 0 at SS because every sink of the block stands at or before
600 ps, the cluster's balance point, so their mean does too. The flat timing
scales E to FF by the block's own ratio of fast to slow insertion, which keeps
the sign. The reference register's early clock (0.95 L) only adds margin and is
not counted. A 20 ps minimum budget on these inputs would leave the cluster no
launch earlier than the one it can make, at either corner.

A cluster register that captures an output is clocked at E, which stands D
after the block's mean, so an output needs D more hold against the cluster than
against the mean, and no term of the derivation eases it. The closing stage and
the block repair stage therefore ask the ``core_clk`` outputs for 30 ps more hold
than the sign-off does. Against the cluster's clock the outputs hold by +10.3 ps
at FF on runs/018 (``cons2_ld_data[75]``). The ``ring_*`` inputs keep 0 ps, because the register ring's
balance point is not stated, and ``scan_in`` and ``scan_en`` keep 0 ps, because
the tester launches them.

In ``func`` ``test_mode`` is held at 0, and in ``shift`` ``scan_en`` and
``test_mode`` are held at 1, as static inputs. ``core_rst_n`` and ``ring_rst_n``
are asynchronous in ``func``: each has an arrival at its own clock's edge and
a bound of 1.0 ns from the pin to its two-flop synchronizers, with the clock
latency left out and no hold check. In ``shift`` the tester drives them in step
with its clock, with 4.0 ns of input delay.

On runs/018 flat timing against the mean meets setup and hold in both modes at
SS and FF (``func`` at SS: setup +6.2 ps, hold +23.2 ps; at FF hold +11.2 ps;
estimate). Against the cluster's clock, with D at 34.2 ps at SS and 20.7 ps at
FF, every check passes at SS and FF. Input setup at SS is +13.2 ps, from
``scan_en`` into a slice's scan enables, and output hold at FF, the worst,
+10.3 ps. ``scan_en``
reached slice 3's scan enables 4.7 ps late on runs/010; the top's closing stage
reads its budget 60 ps later and closes that route against the cluster's clock.
Output hold is +27.1 ps at SS and +10.3 ps at FF on runs/018 (estimate).

Every timing figure in these notes is without crosstalk. The router's and the
timing repair's buffers against crosstalk are turned off in every layout stage,
and neither the flow nor the sign-off analyses coupling delay or noise. On the
global routes of runs/005 the timing repair had buffered 15,113 of the top's
nets against crosstalk, with 16,898 buffers.

The load port is the only path through the block without a register between
its pins and the slice. Its inputs are captured and its outputs launched by
registers inside slice N, which belong to the same group of port registers as
the top's own.

Slice budgets
=============

The slice is hardened once and timed with its own constraints. Its budgets
below count from the slice's mean clock arrival and are carried into the
top's timing by the slice's views. The top keeps the rest of each path.

.. list-table::
   :header-rows: 1
   :widths: 30 28 10 10 11 11

   * - Slice ports
     - Other end in the top
     - Input ``func``
     - Output ``func``
     - ``shift``, each way
     - Minimum, each way
   * - ``psh_*``, ``snp_*``, ``rsp_credit``, ``core_rst_n``
     - distributor stage under the slice pair, the gather's credit return, the
       reset flop beside the slice
     - 150 ps
     -
     - 4.5 ns
     - 0 ps
   * - ``psh_slot_free``, ``psh_entry_free``, ``rsp_*``, ``dsc_*``,
       ``evt_*``
     - distributor and gather, ring controller and counters in the south strip
     -
     - 150 ps
     - 4.5 ns
     - 0 ps
   * - ``ld_valid``, ``ld_addr``
     - ``consN_ld_*`` pins across the north strip
     - 470 ps
     -
     - 4.5 ns
     - 0 ps
   * - ``ld_ready``, ``ld_rvalid``, ``ld_hit``, ``ld_data``
     - ``consN_ld_*`` pins across the north strip
     -
     - 470 ps
     - 4.5 ns
     - 0 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the top's scan pins on the south edge
     - 555 ps
     - 555 ps
     - 4.5 ns
     - 0 ps

``core_clk`` has the top's period and uncertainty in each mode, and
``test_mode`` is held at 0 in ``func`` and at 1 in ``shift``, with ``scan_en``.

Each budget comes from the distance to the other end in the top:

- South ports. A south port's register in the top sits at most about 110 um
  away, because the distributor stage under the slice pair is 82 um along the
  strip from the slice's centre and the strip's registers lie up to 30 um below
  the slice's edge. At SS that route costs about 55 ps of clock-to-output and
  65 ps of buffered wire, so the top keeps 150 ps at each south port and the
  slice 1,111 - 33 - 150 = 928 ps.
- Load port. The top's budget at the consumer pins is 445 ps, and the port
  buffer and the north strip add about 25 ps on the way to the slice's north
  edge, so the slice sees 470 ps each way and keeps 608 ps.
- Scan ports. The top's scan pins get 333 ps, and the route of about 250 um
  from the middle of the south edge to the outer slices takes the slice's share
  to half of the period, 555 ps.
- ``shift``. Every slice port gets 4.5 ns of the 10 ns period, each way.

Every minimum budget is 0 ps, in and out. The slice closes hold at its inputs
for data that changes right at its mean clock arrival, and its outputs hold for
a capture with no delay outside. The top's flat timing relies on this: a top
register that launches into a slice, or captures from one, needs no hold delay
of its own beyond the clock skew between the two registers, which the flat
timing counts. Hold is closed flat at FF with extracted parasitics and 5%
on-chip variation across both levels, and the hold buffers that this adds count
toward the 10% ceiling on hold buffer area.

The slice states one insertion delay, from its ``core_clk`` pin to its flops
and SRAM clock pins, which the top's tree balances to. The flow settings state
it at SS. The other corners are measured figures, not stated ones.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Corner
     - Stated
     - Slice alone, mean (estimate)
     - In its four places, mean (estimate)
   * - SS
     - 196 ps
     - 213.9 ps
     - 195.8 to 199.1 ps
   * - TT
     - not stated
     - 157.9 ps
     - 148.2 to 150.2 ps
   * - FF
     - not stated
     - 127.7 ps
     - 122.1 to 123.7 ps

The slice alone is timed with the ``BUFx4_ASAP7_75t_L`` driver of its own
constraints on ``core_clk``, which adds 15 to 18 ps at SS that a placed slice,
driven by the top's tree, does not see. The stated figure is therefore the one measured
in the four places. The figures were measured by the clock report on the layout of
runs/018, at TT with ``CORNERS="SS TT FF"``, with the slice's sign-off
parasitics as described under `Clock`_. Each placed copy must come within 25 ps of the stated figure at SS,
and within 25 ps of the slice alone at the other corners. The slice's tree has
its root buffer in SLVT (``BUFx12f_ASAP7_75t_SL``), and its earliest leaves
carry a leaf buffer in front, both set by the clock repair stage that the flow
runs on every routed slice (``flow/clock_eco.tcl``). The slice's timing
view at each corner carries the insertion as ``core_clk``'s
``min_clock_tree_path`` and ``max_clock_tree_path``, at nominal delay without
the 5% derate.

The slice abstract
==================

The slice is placed four times, ``u_slice0`` to ``u_slice3``, west to east, all
R0, each with its south-west corner at x = 10.0 + 148.5 N um and y = 59.4 um, a
pitch of 148.5 um. Its abstract has the 138.5 x 178.2 um outline, obstructions
on M1 to M6, signal pins along the north (``ld_*``) and south edges,
``core_clk`` at the middle of the south edge, and supply pins on M6. The top
routes its signals over the slices on M7.

Its timing views, one per corner, are each written in a session of their own,
because a session with several corners loaded gives the fast view the slow
clock-to-output. They are written from the slice's constraints without the
driving cells, so that the top does not count a driver twice, and with nominal
delays apart from the SRAMs' own margin. The top is timed with these views, so
its own sign-off report leaves out the paths inside the slices and its figures
rest on the abstract (estimate). The flat-timing script times both levels
together with extracted parasitics.

Power
=====

The top's supply pins are its VDD and VSS straps on M9, 1.6 um wide, each net
every 10.8 um. The top's M8 straps lie over the M6 straps of the strips and of
the slices, which share one pitch and offset, and both run east to west, so
sparse vertical M7 straps join them at their crossings. No continuous M7 strip
is drawn, and M7 otherwise carries signals.

The top's IR share was set with the supplies entering through bump-sized
areas on the M9 straps, at the pitch below. The chip's bumps must reach M9 at a
similar pitch for the share to hold, because single feed points overstate the
drop of a real bump.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bump model of the top
     - Value
   * - bump size
     - 16 x 16 um, on the M9 straps
   * - pitch of one rail's bumps
     - 50 um in x and y
   * - offset between the VDD and VSS rows
     - 25 um in x
   * - first bump
     - (27, 27) um
   * - feed points
     - every 4 um along each strap of the bump's net under it

The static IR limit of 3% per rail is split between the levels, since their
drops add.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Share
     - At 0.63 V
     - runs/007 (estimate)
   * - slice
     - 0.8%
     - 5.0 mV
     - VDD 0.667%, VSS 0.743%
   * - top
     - 2.2%
     - 13.9 mV
     - VDD 0.902%, VSS 0.972%, with the earlier stacked M6 to M8 connection

The SRAMs' power for IR analysis is stated in the requirements, not taken from
their views, and every IR figure rests on it:

.. list-table::
   :header-rows: 1
   :widths: 34 16 20 30

   * - Macro
     - Count
     - Each (estimate)
     - In all (estimate)
   * - ``fakeram_256x128``
     - 16
     - 4.0 mW
     - 64 mW
   * - ``fakeram7_64x28``
     - 16
     - 1.0 mW
     - 16 mW
   * - ``fakeregfile_128x64``
     - 4
     - 2.0 mW
     - 8 mW

That is 20 mW per slice and 8 mW in the top, 88 mW in all. The logic's power
comes from the sustained workload's activity: 51.2 mW per slice and 247.8 mW
for the top with its four slices in runs/007 (estimate).

Scan
====

There are 36 chains, each with its own ``scan_in`` and ``scan_out`` pin on the
south edge. They shift at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and
the longest sets the shift length, 3,531 cycles a pattern.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - Chains
     - Level
     - Flops (runs/007)
     - ``scan_out`` against ``scan_in`` (runs/007)
   * - 0 to 7
     - slice 0
     - 1,367, chain 7 1,368
     - inverted, chain 7 upright
   * - 8 to 15
     - slice 1
     - 1,367, chain 15 1,368
     - inverted, chain 15 upright
   * - 16 to 23
     - slice 2
     - 1,367, chain 23 1,368
     - inverted, chain 23 upright
   * - 24 to 31
     - slice 3
     - 1,367, chain 31 1,368
     - inverted, chain 31 upright
   * - 32 to 35
     - top
     - 3,530, chain 35 3,531
     - upright, chain 35 inverted

A chain's output is inverted where it passes an odd number of flops with an
inverted output, so your patterns must follow the polarity of the netlist they
test. The scan shift simulation (``make own-scan``) prints each chain's length
and polarity for the routed netlists.

Each slice's eight chains are stripes of the slice from west to east, and the
top's four are stripes of the top. Within a chain the flops run by place, and
those of ``ring_clk`` stand together between flops of ``core_clk``, the clock
of the scan pins. A lockup latch (``DLLx1_ASAP7_75t_L``, open while its clock
is low) joins the last flop of one clock to the first of the next. In runs/007
only top chain 33 changes clock, through two lockup latches. No chain ends on a
synchronizer's first stage.

A test session runs as follows. The interface specification gives the rules
of ``shift`` under Resets.

#. Set ``test_mode`` and ``scan_en`` to 1. The reset synchronizers' outputs are
   then bypassed by the raw reset pins.
#. Run ``core_clk`` and ``ring_clk`` in step at 10 ns. In ``shift`` both clock
   pins carry the tester's clock, and the chains cross between the two clocks
   only through lockup latches.
#. Shift each pattern in and the previous response out in 3,531 cycles. While
   ``test_mode`` is high every flop shifts its chain, so the ports carry the
   chains' contents and the port rules of the interface specification do not
   hold.
#. Leave test mode with both resets asserted: lower ``core_rst_n`` and
   ``ring_rst_n``, lower ``test_mode``, and hold both resets for at least
   20 ns after it with both clocks running, since the synchronizers restart from
   the chains' contents.

The project times ``func`` and ``shift`` only. A capture cycle, with
``test_mode`` at 1 and ``scan_en`` at 0, is not a timed mode, so capture at the
functional clock rate is not covered by the block's timing.

Resets
======

Each reset is asserted asynchronously at its pin, passes a two-flop
synchronizer in its own domain, and then resets flops synchronously. Hold each
reset low for at least 20 ns (four ``ring_clk`` cycles) with both clocks
running. At power-up assert both together. No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * -
     - ``core_rst_n`` alone
     - ``ring_rst_n`` alone
   * - ports held at 0
     - ``mesh_in_ready``, ``snoop_ready``, ``consN_ld_ready``,
       ``mesh_out_valid``, ``consN_ld_rvalid``, ``consN_pop_valid``, from
       the fifth ``core_clk`` edge after the fall
     - ``ring_in_ready``, ``ring_out_valid``, from the fourth ``ring_clk``
       edge after the fall
   * - register ring
     - keeps forwarding, and answers requests for this node with response
       error, except that a request near the end of the reset may be carried
       out after it (below)
     - stops
   * - state
     - stash, entries, channels, snoop numbers and credit counters cleared,
       every line invalid, no writeback sent, rings empty, registers at their
       reset values
     - kept, registers included
   * - lost
     - pushes, refill notices and snoops not yet answered, and owned lines
     - a ring request not yet answered, which gets no response (a write may or
       may not take effect)

Either reset clears the pointers of both ring FIFOs on both sides. The top's
units and the slices leave a core reset on the same edge, because the
synchronized reset reaches each slice through a flop stage beside it, so no
top unit talks to a slice that is still in reset.

A reset ends for a port at the first edge at which its ready is high again, or
for an output at which its valid may rise, and a transfer at that edge is
handled normally. The first access after each reset is then as follows:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - After
     - First access
   * - ``core_rst_n``
     - Mesh, snoop and load transfers are taken at the first edge at which
       their readies are high. A ring request whose header is accepted in the
       last 3 ``ring_clk`` cycles before ``core_rst_n`` rises, or that waits
       in the node until then behind a forwarded message, may be carried out
       after the reset and answered normally. One whose header is accepted
       within 4 ``ring_clk`` cycles after the core ports' readies rise may
       still be answered with response error, and later ones are answered
       normally. Registers are at their reset values, unless such a late
       request wrote one, so write again any ``CREDIT_LIMIT``, ``RING_BASE``
       or ``DIR_NODE`` that you had set, and producers start again from their
       full credit.
   * - ``ring_rst_n``
     - ``ring_in_ready`` rises only once the core side has left its copy of
       the ring reset, so the first request after it is answered normally. If
       the node took a beat of a message before the reset, it drops the rest
       of that message, up to the fall of ``ring_in_valid``. A message whose
       first beat is offered during the reset is taken whole once
       ``ring_in_ready`` rises.

The testbench run ``resets`` applies each reset alone in mid-message and a ring
access in the first cycle after it ends (Glasgow-PSB design review, row R6).

Register ring
=============

The ring is 16 bits wide on ``ring_clk``. A message is a header beat (kind,
hops and tag) followed by an address for a read, or an address and data for a
write, and a request with hops 0 is for this node. The node answers each of its
requests once, in order, keeps up to four unanswered, and forwards every other
message cut-through. The message format and the register rules are defined in
the interface specification under Register ring and Registers. The map:

.. list-table::
   :header-rows: 1
   :widths: 20 26 22 12 20

   * - Address
     - Register
     - Access
     - Reset
     - Note
   * - 0x000 + 64c + p
     - ``CREDIT_LIMIT[c][p]``
     - RW, 8 bits
     - 2
     - each consumer's limits sum to at most 128
   * - 0x100 + c
     - ``RING_COUNT[c]``
     - RO, 8 bits
     - 0
     -
   * - 0x104 + c
     - ``RING_BASE[c]``
     - RW, 7 bits
     - 0
     - moves the ring when it is empty
   * - 0x108 + c
     - ``HIT_COUNT[c]``
     - RW, 16 bits
     - 0
     - a write clears it
   * - 0x10C + c
     - ``MISS_COUNT[c]``
     - RW, 16 bits
     - 0
     - a write clears it
   * - 0x110
     - ``DROP_COUNT``
     - RW, 16 bits
     - 0
     - a write clears it
   * - 0x111
     - ``MALFORMED_COUNT``
     - RW, 16 bits
     - 0
     - a write clears it
   * - 0x112
     - ``OVERFLOW_COUNT``
     - RW, 16 bits
     - 0
     - a write clears it
   * - 0x113
     - ``DIR_NODE``
     - RW, 6 bits
     - 0
     - before the first writeback
   * - 0x114
     - ``BLOCK_ID``
     - RO, 16 bits
     - 0x5053
     -

Any other address, and a write to a read-only register, is answered with
response error and has no effect.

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
- The register ring's master keeps the framing and accepts response error. It
  may send more than four requests for this node, and with four unanswered the
  node holds ``ring_in_ready`` low at the next message's first beat until one is
  answered.
- The cluster's clock reaches the neighbouring cores and the mesh router at
  600 ps at SS, the balance point that the block's port timing assumes.

Spare cells and the spare map
=============================

The delivered layout carries no spare cells: both levels are built without
them, and each spare map in the hand-off holds its header alone. What follows
applies to a layout built with them (the plan's Spare cells section). There,
both levels carry clusters of spare cells in their base layers, for a
functional fix after tape-out that changes the metal layers alone. The plan's
Spare cells section gives the mix of a cluster and the spread. Every spare's
inputs are tied low by its cluster's tie cell and its outputs are open; the
spare flops are clocked by a nearby leaf of ``core_clk`` and are on no scan
chain. None of them changes the block's function, ports or timing views.

The spare map of a level, ``LEVEL_spares.txt`` in its hand-off, lists every
spare cell with its instance name, its cell, the lower-left corner of its place
in um and its orientation. The top's map also lists the spares of the four
slices, under their instance names (``u_slice0/spare_07_nand2_1``) and at their
places in the top. Its uses:

- An ECO picks the spares nearest the logic it changes: the map gives their
  names and places without a layout database.
- A metal-only ECO keeps the base layers. It disconnects a spare's inputs from
  the tie net and its outputs into the changed logic, and routes them in metal
  alone. A change inside the slice changes all four copies, since each one is
  the same hardened block.
- After an ECO, the map of the start shows which spares remain free. A spare
  that is not in the map, or stands elsewhere, is not one the base layers hold.

The spare flops are timed as registers of ``core_clk`` in both modes, with
their data tied, so they add sinks to the clock tree but no paths. Rewiring a
spare flop's data or clock changes the timing of the level, which the ECO's
own sign-off must then read.

Hand-off
========

``make handoff`` writes each level's views to ``build/handoff/psb_slice`` and
``build/handoff/psb_top``: the GDS, the LEF abstract, Liberty at SS, TT and FF,
the netlist, the SPEF, the SDC and the spare map, with their checksums. The clock report comes
from ``make own-clock`` and the flat timing from ``make own-flat``, both under
``build/own/``.
