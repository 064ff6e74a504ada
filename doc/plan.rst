=========================
Glasgow-PSB specification
=========================

Glasgow-PSB is the push buffer and stash queue of one four-core cluster of the
64-core network processor. A producer core anywhere on the mesh pushes a 64-byte
line to a named consumer core of the cluster instead of writing it back to that
consumer's L2. The block writes the line into the consumer's stash slice, posts a
64-bit descriptor in the consumer's descriptor ring, and answers the consumer's
loads from the stash. The chip carries sixteen instances, one per cluster.

The design is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C).
It has two levels. The top, ``psb_top``, holds the mesh interface, the descriptor
rings and the register ring node. The stash slice, ``psb_slice``, is a hardened
partition placed four times as ``u_slice0`` to ``u_slice3``, each under its
consumer core. What you see at the ports and registers, including the outcome
wherever requests meet, is given in the Glasgow-PSB interface specification.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Level
     - Unit
     - Job
   * - top
     - ``psb_mesh_ingress``
     - Mesh input register, header decode, beat pairing, and the credit check.
   * - top
     - ``psb_credit_table``
     - The credit counters and limits of every producer and consumer, inside
       the ingress.
   * - top
     - ``psb_push_dist``
     - Numbers snoops and orders them with mesh in, sends pushes and refill
       notices to one slice and snoops to all four, with a register stage under
       each slice pair.
   * - top
     - ``psb_egress_gather``
     - Merges slice responses, victims and credit returns onto mesh out without
       bubbles, with one row per snoop in flight.
   * - top
     - ``psb_desc_ring`` (4)
     - One ring controller around its 128x64 SRAM.
   * - top
     - ``psb_pop_buffer`` (4)
     - Four-entry descriptor prefetch buffer in the north strip above its slice.
   * - top
     - ``psb_ring_node``
     - 16-bit register ring node in ``ring_clk`` with its two
       ``psb_bisync_fifo`` crossings, and the registers (``psb_ring_regs``) in
       ``core_clk``.
   * - slice
     - ``psb_slice_ingress``
     - The in-order channel of pushes, refill notices and snoops, and credit
       returns to the top.
   * - slice
     - ``psb_lookup_control``
     - Tag lookups of the channel's messages and their decisions, in channel
       order.
   * - slice
     - ``psb_pending_table``
     - ``PENDING_ENTRIES`` push entries and ``VICTIM_ENTRIES`` victim entries,
       each with a line address, state and a ``psb_line_buffer`` of 512 bits.
   * - slice
     - ``psb_write_queue``
     - Line writes of decided pushes, in decision order.
   * - slice
     - ``psb_tag_array``, ``psb_data_array``
     - Four tag SRAMs, four data SRAMs, and the valid, loaded and replacement
       flops.
   * - slice
     - ``psb_load_pipe``
     - The five-cycle load pipeline.
   * - slice
     - ``psb_sram_arbiter``
     - Grants the data and tag SRAMs each cycle, loads first.
   * - slice
     - ``psb_slice_egress``
     - The response order, responses, victims and descriptor posts toward the
       top.

SRAMs, clock gates and synchronizers sit behind the ``psb_sram_256x128``,
``psb_sram_64x28``, ``psb_regfile_128x64``, ``psb_clock_gate`` and ``psb_sync``
wrappers. Each line buffer has two clock gates, one for each 256-bit half.

Operation
=========

A push arrives on mesh in as two 256-bit flits. The ingress holds the first flit
until the second arrives, checks the credit of the producer and consumer, and
hands the pair to the distributor. The distributor sends it to the consumer's
slice over that slice's in-order channel, and only against a credit for a free
push entry, so a push takes its entry on arrival and never waits outside the
table. The slice collects both flits in the entry's line buffer and writes the
whole line to its four data SRAMs in one cycle. Only then does it post the
descriptor, which the ring controller writes into the consumer's ring. The
consumer pops descriptors from the four-entry buffer above its slice, and each
pop returns one credit to the producer in a CREDIT flit on mesh out.

Each slice is 4-way with 64 sets, 256 lines in all. The data SRAMs use a
way-rotated layout. Chunk k of way w sits in data SRAM (k + w) mod 4 at index
{set, w}, so a load reads chunk k of all four ways in one cycle, and a push or a
snoop moves a whole line in one cycle. A consumer's load goes straight from its
north-edge port to its slice, looks in the stash, and answers in five cycles.
Loads have priority at the SRAMs. Every other access waits a bounded number of
cycles, and while one waits the slice takes a load at most every other cycle.

A stashed line is owned and may be the only up-to-date copy. A directory snoop
gets a snoop number at the distributor and is copied into all four channels at
the point where it is ordered with mesh in. The slice that holds the line
returns it and invalidates it, and the others answer miss. An L2 refill notice
arrives on mesh in for one consumer, takes the line if that slice holds it, and
invalidates it. A push into a full set evicts a line through a victim entry, and
the victim leaves on mesh out as a two-flit writeback to the directory. Snoops,
refill notices and loads match push and victim entries as well as the tags, so
no request sees a part-written or departing line.

Mesh out is assumed to drain independently of mesh in, because the mesh carries
responses in their own class. Every wait inside the block ends once mesh out
drains, which is what keeps the slices free of deadlock.

Slice pipeline
--------------

The lookup control reads the tags for the message at the head of the channel
and then for the one behind it, so two tag lookups overlap. Decisions are made
in channel order, at most one every 2 cycles, each on the state that the
previous one left. The tags are a snapshot taken at the read, so a lookup whose
set received a new line between its read and its decision reads them again. A
push that finds no way it may take, or no free victim entry, waits at its
lookup, and the slice's younger messages wait behind it.

A push of a line that an older push entry names takes that entry's way. A push
of a stashed line takes the line's way, and a push of a new line takes the
lowest invalid way, else the least recently used loaded way, else the least
recently used way, among the ways that no entry pins. An eviction clears the
way's valid bit at the decision and takes a victim entry, and the victim's line
read must be granted before the push writes that way. A snoop or refill notice
flags the newest push entry of its line, else converts an unsent writeback of
its line into its answer, else takes its line from the tags into a victim
entry, else answers miss. Victim entries therefore carry data answers as well
as writebacks.

The write queue keeps decided pushes in decision order and writes its head
once no victim read of the head's way is outstanding and no line leaving for the
same address still has a beat to send. A younger push of a line writes only
after the older entry for that line has been freed. The tag, the four data
SRAMs and the valid bit are written in one cycle, the write makes the way the
most recently used with its loaded flag clear, and the descriptor is posted in
the next cycle.

The egress keeps the response order, eight places deep, in decision order. A
flag reserves a place for its answer, and the answer takes it at the push's
write. A two-beat message starts only with two ``rsp_`` credits. ``rsp_data``
follows the line of the message at the head of the order whether or not it
starts, which keeps the credit check off the 256-bit data path.

The slot credit goes back when a message's lookup is decided, and the entry
credit after an unflagged write or after the second beat of a flagged push's
answer. A write and an answer can free two entries in one cycle, so the freed
entries are counted and returned one a cycle.

Top pipeline
------------

The distributor holds an accepted snoop until the next message boundary on
mesh in, then sends it ahead of every message that was not complete when it was
accepted. The gather keeps the ``rsp_`` beats of each slice in a buffer of its
own and arbitrates mesh out round robin over slices 0 to 3 and the credit
source. A two-flit message starts only when both its beats are buffered, so its
flits leave back to back. Credits are gathered per consumer into one CREDIT
flit while the pops name the same producer, and a flit that is full or meets
another producer moves to that consumer's queue of four. Queued CREDIT flits go
before gathered ones, and the pop buffer raises ``consN_pop_valid`` only
against a free place in that queue.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Clock
     - Period
     - Pin
     - Sinks
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - south, centre
     - every top and slice flop and SRAM
   * - ``ring_clk``
     - 5.0 ns, asynchronous to ``core_clk``
     - west
     - the ring node and the ring side of its two FIFOs

There are two modes, ``func`` and ``shift``. In ``shift`` both clock pins run at
10 ns, ``scan_en`` and ``test_mode`` are 1, and every flop is on a chain.
Uncertainty is 33 ps for setup and 10 ps for hold in both modes.

The resets are ``core_rst_n`` (south) and ``ring_rst_n`` (west), active low and
asserted asynchronously at the pins. Each passes a two-flop ``psb_sync`` in its
own domain and then resets flops synchronously, because ASAP7 scan flops have no
reset pin. The top sends the synchronized core reset to each slice through a
flop stage beside the slice, and the top's own logic leaves reset from the same
stage, so no top unit talks to a slice that is still in reset. Each reset is
also synchronized into the other domain. The ring node synchronizes the
``core_rst_n`` pin itself, with two ``ring_clk`` flops. At the rated clocks it
still leaves core reset after the core side, 5 ns or more after the pin rises,
where the core side leaves it within about 4.4 ns. In ``shift`` the
synchronizer outputs are bypassed by the raw pins under ``test_mode``, and both
resets must be asserted when ``test_mode`` falls. What each reset alone does at
the ports is given in the interface specification.

Register ring crossing
----------------------

The ring node runs on ``ring_clk`` and reaches its registers in ``core_clk``
through two bisynchronous FIFOs, one for requests and one for responses, each
four words deep. Each FIFO passes Gray-coded pointers through two-flop
synchronizers and reads a word only after its pointer has crossed, as in the
standard bisynchronous FIFO (Energy-Efficient System Design Through Adaptive
Voltage Scaling, section 5.1). Either reset clears both FIFOs' pointers on both
sides. Each side writes a FIFO only while its synchronized copy of the other
side's reset is clear, so a side that is still clearing its pointers never sees
a word. A clear is a handshake across the crossing. The reader of a FIFO holds
in clear, the writer zeroes its pointer only while it sees that hold and then
acknowledges, and the reader leaves clear only after it has seen the
acknowledge. The reader therefore never samples a pointer that jumps back, and
the zero has settled in its synchronizers before it reads again.

The ring node takes no beat after a ring reset until the core side has left its
copy of that reset. It forwards cut-through and uses a beat only once the next
beat or the end of its message is known, so a forwarded message never waits
between its beats. The ring side keeps the tags of its unanswered requests (up
to four) in ``ring_clk`` flops and holds each response in ``ring_clk`` flops
before its first beat leaves, so a core reset can neither lose a request's
answer nor cut a response short. Requests lost to a core reset are answered
with error status.

The ``core_clk`` and ``ring_clk`` trees are not balanced against each other.
Only Gray-coded pointers and reset levels cross, each through a ``psb_sync``, so
any difference in insertion delay between the domains is safe. Every path
between the domains is bounded at 1.0 ns with clock latency ignored, which is
less than one ``core_clk`` period and keeps the Gray code's single-bit change
intact at the receiver. A pausible FIFO would cut the crossing's latency, but
its safety depends on the receiving domain's insertion delay (same work,
sections 3.3.2 and 5.3.2), and the ring's rate gains nothing from it.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 14 38

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Use
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 16
     - 1,404.5 each
     - data, four per slice, one 128-bit chunk per entry
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 16
     - 87.8 each
     - tags addr[39:12], four per slice, one per way
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - 280.9 each
     - descriptor rings in the top, ``rclk`` and ``wclk`` on ``core_clk``

There are 36 macros. Each slice holds 4 x 1,404.5 + 4 x 87.8 = 5,969 um2 of
them. All have their pins on the left edge on M4, obstruct M1 to M4, and come
with typical-only Liberty, so their timing carries a 10% derate. Read data is
valid after the clock and holds until the next read. The project writes their
simulation models. For IR analysis they draw 4.0, 1.0 and 2.0 mW, which are
estimates.

Size
====

The flops set a slice's area. The line buffers follow from the entry counts, and
the rest is counted from the units.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Slice storage (``PENDING_ENTRIES`` = 8)
     - Flops
   * - push entry line buffers, 8 x 512
     - 4,096
   * - victim entry line buffers, 4 x 512
     - 2,048
   * - entry addresses, ways, states, producers and user tags
     - about 660
   * - valid, loaded and replacement state of 256 lines
     - about 900
   * - load pipeline registers
     - about 950
   * - port registers on ``psh_``, ``snp_``, ``rsp_`` and ``dsc_``
     - about 730
   * - channel slots and arbiter
     - about 480
   * - total
     - about 9,860

The synthesized slice has 10,937 flops (runs/001, runs/007).

The first estimates were 25,000 cells a slice as placed and 16,000 cells of the
top's own logic, about 116,000 for the block. ``PENDING_ENTRIES`` (16 planned,
8 to 32 accepted) was set once, from the count after the first placement with
its repair, to bring the placed count of four slices and the top nearest that
figure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``PENDING_ENTRIES``
     - Slice (cells)
     - Top (cells)
     - Four slices and the top
   * - 16
     - 50,658
     - 45,106
     - about 248,000
   * - 8
     - 36,296
     - 45,106
     - about 190,000

``PENDING_ENTRIES`` is therefore 8, the lowest value accepted and the one
nearest to 116,000. Each push entry adds about 1,800 placed cells, 580 of them
flops, so one step of ``PENDING_ENTRIES`` moves a slice by about
580 x 0.3645 + 1,220 x 0.09 = 320 um2 of cell area.

Even at 8 entries the block is about 1.7 times the first estimate. The estimate
was low, chiefly for the top, whose credit table (4,096 flops) and gather beat
buffers (4,848 flops) are more than half of its registers (runs/001). No
function is cut or padded to meet the figure, and the planned sizes are
corrected to the first placements:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Planned size (cells, as placed)
     - First estimate
     - Ceiling, the locked ``cells``
   * - ``psb_slice``
     - about 37,000 at 8 entries
     - 25,000 at 16 entries
     - 50,000
   * - ``psb_top``, own logic
     - about 45,000
     - 16,000
     - 32,000
   * - block
     - about 193,000
     - 116,000
     -

The ceilings are the locked ``cells`` settings, twice the first estimates, and
stay as they are. The sign-off's size check holds each level's synthesized cells
to at most 1.5 times its ceiling, 75,000 and 48,000 cells, and counts 34,134 for
the slice and 36,694 for the top on runs/015. The top's own logic is over its
ceiling of 32,000 as synthesized, and stands at 46,524 cells placed and 55,349
routed on runs/015, an open miss. The clock tree, hold buffers and repair add
cells after placement: the routed slice of runs/015 has 41,917 cells, and the
block 223,017 against the requirements' estimate of about 116,000, also open.

Floorplan
=========

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - Size (um)
     - Contents
   * - die
     - 604 x 251.1
     -
   * - north strip
     - 604 x 13.5
     - consumer port buffers, in the columns of their pins, and the four pop
       buffers
   * - slice row
     - four slices of 138.5 x 178.2, channels 10 wide
     - slices 0 to 3 from west to east, all R0, clock pin at the middle of each
       slice's south edge
   * - west and east edge strips
     - 10 wide
     - the pop paths of consumers 0 and 3
   * - south strip
     - 604 x 59.4
     - ingress with the credit counters, gather output and clock entry at the
       centre; under each slice its gather entries and its descriptor SRAM,
       SRAMs 0 and 1 at the west end of their slices and SRAMs 2 and 3 at the
       east end; a distributor stage under each slice pair

Slice and die
-------------

The slice's outline comes from its cells and its 5,969 um2 of SRAMs at the
partition utilization of 54%. It was first drawn from the synthesis with 8
entries (runs/002). The slice's cells with scan flops and taps took 6,493 um2,
and 10% more for the tree and repair made 7,142 um2, so a slice needed
(7,142 + 5,969) / 0.54 = 24,280 um2. At a width of 0.79 of the height this gave
138.5 x 175.5 um.

The routed slice of runs/007 held 13,378 um2 of cells and macros by the flow's
own count, 7,409 um2 of them cells and taps, and was 55.83% full. At 54% it
would need (7,409 + 5,969) / 0.54 = 24,775 um2 of core, about 25,120 um2 of die,
so the slice's die area is capped at 25,500 um2. Of its cells, 972 were hold
buffers that the closing stage put in for 37 scan hops inside the slice, at 11
to 15 ps of hold slack at FF under a 15 ps margin that only the ports need. With
that stage's margin at 8 ps it adds none (runs/009). The width stays 138.5 um,
held by the two facing SRAM pairs and the strap pitch, so the height takes the
growth in steps of 2.7 um: at 178.2 um the slice is 24,680 um2 of die with a
core of 24,332 um2, and the routed slice holds 13,319 um2 there, 54.74% full
(runs/009). 180.9 um would put the top over its cap.

The die is as wide as four slices, three channels and two edge strips,
2 x 10 + 4 x 138.5 + 3 x 10 = 604 um, and as tall as the north strip, the slice
row and the south strip, 13.5 + 178.2 + 59.4 = 251.1 um. That is
151,664.4 um2, under the top's cap of 153,000 um2, which is the die of four
slices at their cap (about 142 x 180 um) with the same strips and channels at
2.5:1, about 617 x 247 um.

The south strip is 11 pitches of the 5.4 um M6 and M8 supply straps, so each
slice's origin stays on the straps' pitch. The first global route of the top
overflowed at 54 um in the middle of the strip, where every slice's push and
response buses met, and at 8 um in the north strip where the descriptor paths
leave the channels (runs/005). The north strip became 13.5 um, and the south
strip was 64.8 um in the runs since. At 59.4 um the gather's entries for each slice stand under that
slice, near its response pins, held there through global placement by a guide
in the upper band of the strip, so that the slices' response buses stay short
and only the shared mesh buses cross the middle. The credit counters stay by
the ingress, which reads and counts in every bank in the cycle a push arrives:
spread under the slices, those paths missed by 601 ps at placement. Each
descriptor ring controller stands between its SRAM in the south strip and its
pop buffer in the north strip, where the placer puts it: held beside the SRAM,
the pop count path missed by 641 ps.

A descriptor SRAM is 33.6 um tall and leaves about 20 um of the strip to
routes along it, so each stands at the end of its slice nearest the channel or
edge strip that its consumer's pop path takes north: SRAMs 0 and 1 at the west
end of their slices and SRAMs 2 and 3 at the east end. Under the east end of
slices 0 and 1, in the way of the buses that run toward the ingress and the
centre, global routing overflowed by up to 150% beside them. SRAM 1 still
stands below slice 1's push pins and in the way of slice 0's buses, and the
route beside it passed in two of four placements of this outline and
overflowed in the other two. Both SRAMs of the west side under slice 0 routed
globally but left 301 and more violations along SRAM 1's pin edge. The top's
placement and global route on this outline are recorded in runs/009.

The ratio is 604 / 251.1 = 2.41:1, against the requirements' outline of about
2.5:1. The width follows from the slice, whose width is held by its two facing
SRAM pairs and by the strap pitch, and the height from the slice and the
strips. A 617 um die with 142 um slices would need its slice pitch off the
strap pitch, and a wider die at this height would put the extra width into
channels, already 9.7 to 10.1 um against their limit of 12 um (runs/007), or
into edge strips that carry only the outer pop paths. Both sizes are redrawn
whenever the synthesized area moves, and a change of 1,000 flops moves a slice
by about 740 um2.

Inside a slice the four data SRAMs fill the north 84 um in two facing pairs,
the left one of each pair mirrored (MY) so that both face a logic channel
between them. The load path is then short to the north pins. The tag SRAMs sit
beside the compare logic in those channels. The pending table with its line
buffers fills the south 91 um, near the push and response pins.

Channels and strips
-------------------

The pop paths of consumers 1 and 2 run north in the channels west of slice 1
and east of slice 2, and those of consumers 0 and 3 in the edge strips, each
with repeaters in the channel. A pop path is about 66 wires (the 64-bit
descriptor, a valid and a pop return). At two M5 tracks a wire (0.096 um) it
takes 6.3 um, and a 1 um keep-out against each slice and a pair of power straps
bring the channel to 10 um, within the limit of 12 um. The middle channel keeps
the same width, so that the slices sit at one pitch of 148.5 um.

Besides its straps, the middle channel holds part of the push distributor
(``u_dist``) in its lower 65 um: 260 of its registers, most of them push data,
with their buffers, 551 cells in all on runs/015. The gather's guides take the
upper band of the south strip and leave a gap only at x 295 to 309 um, under the
channel, so placement takes part of the distributor up through that gap. On
runs/013 its registers there fed slice 2's push pins. The north strip over
slices 1 and 2 holds the load ports' 172 buffers and 14 repair and hold cells.

On runs/013 placement also took the ingress's credit-limit table
(``u_ingress.u_table``, 2,048 registers and 256 clock gates with their read
multiplexer) through the same gap: 2,143 cells stood in the channel and 3,603 in
the north strip's centre, and the channel carried 35 mm of vertical wire, about
four fifths of it the table's. The table's paths have 268 ps of setup slack or
more, so placement is free to put it anywhere the guides leave room. On
runs/015, from a synthesized netlist that differs in a few nets, the table stands
in the lower band of the south strip (x 73 to 472 um, y 1 to 40 um) without any
guide: the limits under slice 0, between the ring's west ports and the ingress,
and the four counter banks east of the mesh pins. A guide that held it west of
the ingress (x 50 to 150 um) failed global routing instead: 4,652 nets had to
cross x = 147.6 um, where the strip gives 3,152 tracks (runs/015). A guide box
over the limits alone (x 62 to 140 um, y 1 to 34 um), where runs/015 had put
them, kept every other cell out of the box, the limits' own read multiplexers
among them, pushed about 1,200 more cells into the middle channel, and global
routing overflowed by up to 183% at the channel's mouth (runs/016, try 1). The
table's region is therefore the south strip, held by a check instead of a
guide: the placement stage stops where more than 1% of the table's registers and
clock gates stand outside the strip, so a placement that takes it into the
channel again fails there, as a miss whose cause must be found.

The south strip carries the long horizontal buses on M4 and M6. The first plan
counted about 970 wires running toward the centre across the section under
slice 1: the response bus of slice 0 (304), the push and snoop bus from the
ingress to the stage of slices 0 and 1 (353), the response bus of slice 1 (304)
and the credit pulses. At 59.4 um M4 and M6 give 59.4 / 0.048 + 59.4 / 0.064 =
2,166 tracks there (45% used). Beside a descriptor SRAM, which blocks M4 over
its 33.6 um, they give 538 + 928 = 1,466 (66% used before straps).

The ring node sits at the west end of the south strip. Its ``ring_out`` wires
cross the strip unregistered to the east pins, about 580 um, which the 5 ns
period allows with 5,000 - 33 - 70 - 580 - 2,000 = 2,317 ps to spare.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Edge
     - Pins
     - Ports
   * - top, north
     - 952
     - per consumer 172 load and 66 pop pins, within the 138.5 um above its
       slice (one pin every 0.58 um)
   * - top, south
     - 762
     - mesh in and out (644), snoops (42), ``core_clk``, ``core_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` (76)
   * - top, west
     - 20
     - ``ring_in_*`` (18), ``ring_clk``, ``ring_rst_n``
   * - top, east
     - 18
     - ``ring_out_*``
   * - slice, north
     - 172
     - ``ld_*``
   * - slice, south
     - 739
     - every other slice port and ``core_clk`` at the middle

Each consumer's load pins, their port buffers in the north strip and the
slice's ``ld_*`` pins stand in the same order and columns, so every load wire
runs straight from north to south. The slice's 739 south pins stand on M5, one
every 0.187 um of its 138.5 um edge on average.

The slice's pins stand at fixed places, which ``flow/psb_slice_pins.txt`` lists.
``scripts/pin_places.tcl`` wrote the list from the floorplan of release 1.2's
slice, and the slice's floorplan stage places every pin from it. A change inside
the slice therefore leaves its abstract as it is. The top is laid out and
closed against the views of release 1.2's slice, which make builds from a copy
of the RTL with ``flow/psb_slice_base.patch``. The block repair stage
(``flow/block_eco.tcl``) then reads the closed top with the views of the slice
as built and repairs setup and hold on the routed wires, and every later step
and the sign-off use the slice as built. The two slices meet the same port
budgets, but their port timing differs by up to about 140 ps, so the top's
closing stage is not run against the new views: there its repair went to the
slice ports and left the gather's paths 54 ps short (runs/017). When the slice's
ports or budgets change, the top must be laid out again.

Slice port budgets
------------------

Every slice port except ``ld_*`` is launched and captured by flops, with credit
flow control. Each budget comes from the distance to the register at the other
end in the top. The slice's timing views carry them to the top, and the
integration notes give each budget with its derivation under Slice budgets.

``ld_ready`` is its flop ANDed with ``core_rst_n``, so that no load is taken in
the first reset cycle. The reset therefore also runs from the south pin to the
north pin without a register, and that path gets 1,078 - 150 - 470 = 458 ps
inside the slice for about 175 um of wire and the AND gate, out of the
1,111 - 33 = 1,078 ps that uncertainty leaves.

Clock plan
==========

One ``core_clk`` tree starts at the south pin and feeds the top's flops and
descriptor SRAMs and the clock pins of the four slices. Each slice states one
internal insertion delay, from its clock pin to its flops and SRAM clock pins,
met within 25 ps in every placed context. The stated figure is the one measured
on the routed slice in its four places at SS, so that the top balances to what
the slices really deliver. Measured on the slice of runs/007 that is 196 ps
(194.6 to 196.9 ps in its four places). The top's tree balances its own flops and descriptor SRAMs
to the slices' sinks.

The slice's tree is repaired on the routed slice by its clock repair stage
(``flow/clock_eco.tcl``). The tree builder stands the root buffer at the middle
of the sinks, 86 um from the pin on the mended slice, and the root's stage, with
13 loads, is the tree's longest. The root takes its SLVT twin, which has the LVT
cell's outline and pins, so no wire changes; each leaf whose registers then
arrive more than 8 ps before the mean of the slice's registers gets a
``BUFx4_ASAP7_75t_L`` in front of it. The leaves on the root's own net are the
earliest, and raising them keeps the slice's port registers in the top's window
of 550 to 600 ps. On runs/018 the slice alone stands at 213.9 ps and in its four
places at 195.8 to 199.1 ps.

The cluster balances the cores and the mesh router to 600 ps, so the block's
own sinks are placed at that balance point, not merely under it. At SS they
stand in these windows, each sink counted at its mean arrival from the
``core_clk`` pin, midway between its early and late arrival:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sinks
     - Arrival at SS
   * - every flop and SRAM clock pin
     - 500 to 600 ps
   * - registers on ``core_clk`` port paths
     - 550 to 600 ps
   * - latest sink
     - within about 35 ps of the mean

The cap of 600 ps is the windows' upper edge, held by the same mean arrival, and
skew across both levels stays at or below 100 ps. The layout aims every sink
under 590 ps, so that the cluster keeps 10 ps of the cap for its own changes. The late arrival, with the 5%
derate on the whole clock path, stands about 7% over the mean arrival at SS on
this tree, so a cap on it would leave the port registers a window of 550 to
about 560 ps. The clock report gives it beside the mean, and the ports' timing
against the cluster's clock (below) carries the derate. The spread is narrowed
first and the trunk lengthened after. The delay that brings the block to the
balance point sits on the common trunk, between the ``core_clk`` pin and the
first branch, so that clock reconvergence removes it from every internal path.
It buys no internal setup and hides no skew. On the layout of runs/007, whose
tree was built to an earlier plan, the flat mean was 376.6 ps and the skew
112.7 ps, so the trunk needs about 200 ps once the spread is narrowed. A port
path whose own length misses the cluster's clock is registered at the pin and
never helped by moving the clock. The 450 ps path from ``mesh_out_ready`` into
the gather missed the cluster's clock by 158.5 ps with the sinks at 376.6 ps
(runs/007). With the sinks at 541.5 ps it meets it (runs/009), so the pin keeps
no register of its own and the frozen RTL stands. A register behind a one-entry
skid was built for it and left unmerged: it cut the path to three cell levels,
but one bench case depends on mesh out holding exactly five beats and failed
with the sixth, and the top's equivalence proof did not finish in its budget.

The tree stage leaves the mean about 60 ps under the cap, with the port
registers by the clock pin among the earliest sinks. A stage between routing
and the closing stage (``flow/clock_window.tcl``) brings the routed top into the
windows, timed at SS on the extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Change
   * - trunk
     - one buffer after the ``core_clk`` and ``ring_clk`` pins, where the
       top's latest sink leaves room for it under the cap
   * - slices
     - each slice's clock pin driver sized until the pin stands in the window
       that the slice's port registers (184.7 ps behind the pin) and its
       latest sink (219.5 ps behind it) leave, about 7 ps wide with its guards
   * - port registers
     - each leaf whose port registers stand under 550 ps raised by buffers in
       front of it, as far as its latest sink stays under the cap

Raising a leaf costs the input paths into its registers hold against budgets
that count from the mean, and the closing stage repairs it within the
hold-buffer share. SRAM clock pins join the register tree after the tree is
built, because the tree builder otherwise clocks them early on a separate macro
tree. The ``ring_clk`` tree gets its own trunk delay up to the mean of
``core_clk``, because the tester drives both clocks in step in scan shift and
capture. The clock report (``make own-clock``) measures every figure of this
section at SS and FF, and the figures of the coming layout are listed in
runs/README.rst.

The top's closing stage uses useful skew at single registers
(``flow/eco_clock.tcl``), in two passes, each after a repair on the extracted
wires and followed by another. A register that launches a path within the
stage's 20 ps setup margin is moved to an earlier leaf, at least 10 ps earlier,
within 30 um and driven from the same clock gate or port, so that it keeps its
gating. A leaf whose registers capture such paths gets up to three buffers in
front of it, towards the mean arrival of the level's registers. Each move goes
only as far as the register's other paths keep their setup and hold margins.
Every sink stays within its window, because a register moves only onto a
standing leaf and a raised leaf stays at or before the mean. On runs/010 the
stage moved the gather's read pointers ``read_pointer[6]`` and
``read_pointer[7]`` 17.1 and 17.5 ps earlier, onto one leaf, and raised a leaf
of the gather's output registers, which came 17.2 ps before the mean, by one
buffer, and the top's setup closure rested on those moves. On the layout of
runs/017, whose closing stage runs on release 1.2's database, both passes
found no register to move and no leaf to raise, since the repair ahead of them
had left the worst setup at +21.1 ps, outside the 20 ps margin.

External clock check
--------------------

Sign-off counts port budgets from the block's own mean arrival L, while a
neighbour launches and captures at the cluster's E = 600 ps, so every
``core_clk`` port is shifted by D = E - L. The flat-timing script
(``make own-flat``) therefore also times every ``core_clk`` port against an
external clock with the cluster's insertion, with on-chip variation on the
block's whole clock path because the cluster's clock shares none of it, and
both checks must close. At FF it uses E = 600 ps x L(FF) / L(SS), the block's
own ratio of fast to slow insertion, until the cluster states its fast figure.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check at a port
     - Against the external clock
   * - input setup
     - slack shrinks by D
   * - input hold
     - slack grows by D
   * - output setup
     - slack grows by D
   * - output hold
     - slack shrinks by D

At the balance point, with L at about 565 ps, D is about 35 ps at SS. A mesh
input then keeps 1,111 - 555 - 33 - 35 = 488 ps from its pin to the first
register's setup, where sign-off alone would allow 523 ps. Snoop inputs keep
543 ps and consumer inputs 598 ps. Every ``core_clk`` output needs at least
D + 10 = 45 ps from the clock's mean arrival to its pin, so that it holds until
the cluster's later capture edge, and the hold buffers that this takes at FF
count within the 10% share. The port paths are built to these smaller figures.
On runs/007, where L was 376.6 ps and D 223.4 ps, the check failed by 158.5 ps
on input setup and by 157.8 ps on output hold at SS.

Load-hit timing
===============

A load accepted at edge t moves through the request register (t), the access
register that drives the SRAM pins (t + 1), the SRAM read (t + 2), the read
registers (t + 3) and the output register (t + 4), and the consumer samples the
answer at edge t + 5. The SRAMs' clock-to-output is 218 ps, or 240 ps with the
10% derate, and their address setup 50 ps, or 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Path
     - Fixed parts (ps)
     - Left for logic and wire (ps)
   * - ``consN_ld_*`` pin to request register
     - 1,111 - 33 - 445 - 30
     - 603 (568 with the external clock)
   * - request register to access register
     - 1,111 - 33 - 70 - 30
     - 978, the arbiter's grant
   * - access register to SRAM pins
     - 1,111 - 33 - 70 - 55
     - 953, less any time the SRAM clock runs early
   * - SRAM outputs to read registers
     - 1,111 - 33 - 240 - 30
     - 808, less any lag of the SRAM clock
   * - read registers to output register
     - 1,111 - 33 - 70 - 30
     - 978, the 28-bit compares and the way select
   * - output register to ``consN_ld_*`` pin
     - 1,111 - 33 - 445 - 70
     - 563, and at least 45 for hold

The figures leave out the 5% on-chip variation, which takes about 5% of each
path's own delay. The SRAM clock may lag the read registers by several hundred
picoseconds before the read path fails, so the load hit meets five cycles with
the SRAM clocks on the register tree.

Loads against pushes
--------------------

Count the cycles of a slice so that a load is accepted in cycle n (``ld_valid``
and ``ld_ready`` high). The load's access register drives the SRAM pins in cycle
n + 2, and in that cycle the load is also matched against every push and victim
entry and samples the valid bits. It misses if any entry holds its line in cycle
n + 2. It can hit on a push's data only if that push's line write came by the
end of cycle n + 1, which means its ``dsc_valid`` is high in cycle n + 2 or
earlier. A hit whose way is written after its SRAM read still answers with the
data it read, but leaves the way's loaded flag and age as the write set them.

Loads take every SRAM cycle they need. The arbiter grants the other accesses in
the free cycles, taking the tag lookup, the line write and the line reads in
turn. With ``ld_ready`` dropping as the interface specification states under
Loads, a waiting access is granted within three free cycles. The longest wait
seen in simulation of the slice so far is 6 cycles, against the interface
specification's limit of 8.

Mesh bandwidth
==============

A flit is 32 bytes, so one flit every cycle at 1.111 ns is 32 / 1.111 =
28.8 GB/s, and one push (two flits) every two cycles is the same 28.8 GB/s of
line data. That leaves no room on mesh in for anything but pushes. Spread over
four consumers, each slice receives one push every 8 cycles, which needs two
SRAM cycles (the tag lookup and the line write) of the four that loads every
other cycle leave free.

One slice takes pushes at most at the rates below, set by its decisions (at
most one every 2 cycles) and by the SRAM cycles that its loads leave free. Each
rate is well above the one push every 8 cycles of the sustained workload, but
pushes to a single consumer cannot use the whole ingress rate.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Loads to the slice
     - Cycles per push, at least
   * - none
     - 3.0
   * - one every other cycle
     - 3.6
   * - one every cycle
     - 4.4

In the sustained workload each push overwrites a line in place, and mesh out
carries at most one CREDIT flit per pop, half a flit per cycle. A push to a new
line into a full stash costs two WRITEBACK flits and at most one CREDIT flit of
mesh out. Mesh out moves one flit a cycle, so pushes to new lines run at one
every three cycles, 64 / 3.333 ns = 19.2 GB/s. When c pops share a CREDIT flit
the rate is 57.6 / (2 + 1/c) GB/s, which approaches the ingress rate. The
interface specification states the traffic of both cases.

Power
=====

Slices have M1 rails, M2 to M6 straps and macro grids over the SRAMs' M4 pins,
with their supply pins on M6. The top adds M8 and M9 meshes that drop to the
slices' M6 pins and to M5 and M6 straps in the strips and channels. M6 and M8
both run east to west, so a stacked via between them would draw a continuous M7
strip along each strap. They are joined instead by sparse vertical M7 straps at
their crossings, with cuts at the kit's spacing, and M7 otherwise carries
signals. The top is fed from bump-sized
source areas on its M9 straps at a regular pitch, because single feed points
overstate the drop of a real bump.

The static IR limit of 3% per rail is split between the levels, since their
drops add. At 0.63 V that is 18.9 mV per rail, 0.8% (5.0 mV) inside a slice and
2.2% (13.9 mV) at the top. The SRAMs draw 20 mW per slice and 8 mW in the top,
which are estimates, and the logic's power comes from the sustained workload's
activity. In runs/007 the slice dropped 0.743% and the top 0.972%, the top
still with its earlier stacked M6 to M8 connection.

Scan
====

Full scan with clock gating. Each slice has eight chains and the top four, 36 in
all, each with its own pin pair. Chains 0 to 7 are in slice 0, 8 to 15 in slice
1, 16 to 23 in slice 2, 24 to 31 in slice 3 and 32 to 35 in the top. A slice's
10,937 flops give chains of 1,367 or 1,368 flops. The top has 14,121 flops,
about three times its first estimate, so its four chains hold 3,530 or 3,531
flops each (runs/007) and set the shift length, 3,531 cycles a pattern,
35.3 us at 100 MHz. The scan port count is part of the frozen interface and
stays at 36.

Every clock gate takes ``scan_en`` as its test enable, so the gated flops shift
with the rest. Chains are stitched by location after the first global
placement and reordered leaf by leaf after the clock tree, and ``scan_out`` is 0
in the RTL. A chain never ends on a synchronizer's first stage, and a lockup
latch joins flops of the two clocks. The scan shift simulation runs every chain.

Spare cells
===========

Spare cells in the base layers let a functional fix found after tape-out be made
in the metal layers alone. The slice's spares are part of the hardened slice, so
all four copies carry them. The layout flow inserts them (``flow/spares.tcl``, at
the start of placement), so the RTL and the synthesized netlists hold none. Each
level builds them only where ``spares_built`` is 1 in its settings. Both levels
are built without them at present, because with them the top's route past
descriptor SRAM 1 does not close (runs/016); the spare map then holds its header
alone, and the own checks leave out the spare report. This section gives the
plan that ``spares_built`` 1 builds.

Each cluster holds one fixed mix, chosen for the changes that the block's
control logic would take: a state bit or pipeline stage, an enable or a select,
a counter or compare bit, and a gated clock for a new group of registers.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - Kind
     - Cell
     - In each cluster
     - For
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
     - polarity of a condition or an enable
   * - NAND, NOR
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - enable and valid terms, state decode
   * - AOI, OAI
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - a two-way select (with an inverter) or a wider term
   * - XOR
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - a count, compare or parity bit
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - a repeater or a delay on a rewired net
   * - scan flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a state or pipeline bit; the kind that 99% of the registers use
   * - clock gate
     - ``ICGx2_ASAP7_75t_L``
     - 1 in every third cluster
     - a gated clock for new registers; the kind that synthesis puts in
   * - tie cell
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds the cluster's inputs low

All are LVT, like the flops and most of the logic. A cluster without its clock
gate takes 1.76 um2 and with it 2.04 um2, in two rows: the tie cell, the flops
and the clock gate in one, the gates in the other.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 30

   * - Level
     - Clusters
     - Spare cells
     - Area
   * - slice
     - 39: a grid of six by five over the logic under the tag SRAMs, and three
       up each of the three channels between the data SRAMs
     - 520
     - 72.4 um2
   * - top
     - 58: two rows of 13 in the south strip, a row of 12 in the north strip,
       and four up each channel and each edge strip
     - 774
     - 107.9 um2

Their share of each level's standard-cell area, about 1%, and the largest
distance from any other standard cell to a cluster, within 30 um, are measured
on the routed levels by ``make own-spares`` (Figures from runs).

The clusters are placed before the logic's global placement, each at the
nearest free rows to its point of the grid, and fixed. The grid is set by the
floorplan, not by where the logic lands, so that every part of a level that can
hold logic has spares within reach, and the placer fits the logic around them.
A cluster whose point falls on a macro or its halo moves to the nearest rows
with room. Fixed cells stay where they are through every legalizing step, and
the spare gates and tie cells are ``dont_touch`` from their insertion, so that
no repair sizes, removes or buffers them.

Every input is tied low through the cluster's own tie cell, and every output is
left open. Each spare flop takes the level's clock, ``core_clk``, from the
start, so that the clock tree hangs it on a nearby leaf and the sign-off times
it; its data, scan input and scan enable are tied low, so no chain takes it and
the scan stitching passes it over. The tree builder stops at a ``dont_touch``
sink, so the flops become ``dont_touch`` only once the tree stands. The clock
gate's clock pin is tied low with its other inputs: an ECO that uses it
connects that pin to a leaf.

Protocol models
===============

The slice's ordering rules are model-checked before its RTL, at the smallest
size at which requests collide. The message model ``msg`` treats a message that
a state does not expect as an error. The pipeline model ``pipe`` follows the
slice cycle by cycle, with all its tables and only the stalls and bypasses
stated in the interface specification. Both check ownership, data, order and
deadlock. ``make model`` runs them outside CI, and both pass, ``msg`` in two
runs (two slices with one push entry, and one slice with two). No run is at the
specification's sizes, and the models' own notes say what each leaves out.
Each counterexample of a weakened rule becomes a directed test.

The models settled the rules that the interface specification now states under
Line ownership and Slice rules: a held line stays with its consumer, a refill
notice goes to the holder, a second request for a flagged entry waits, and a
snoop number is reused only after every slice has answered and the response
has left. They also fixed the order inside a slice. Two pushes of one line
write one after the other, a request that meets a half-sent writeback waits for
its second beat and misses, an eviction clears the valid bit at the lookup and
reads the victim before the push writes, and loads match the entries in their
SRAM-read cycle.

Figures from runs
=================

Each figure below comes from the named run. The runs table in runs/README.rst
and the run records give its values.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Figure
     - Run
     - Goal
   * - ``push_gbps``
     - bench ``workload``
     - at least 28.8
   * - ``load_hit_cycles``
     - bench ``workload``
     - at most 5
   * - ``mesh_out_pct``
     - bench ``workload``
     - recorded
   * - ``newline_gbps``
     - bench ``evict``
     - at least 19.2
   * - slice insertion delay per context
     - clock report of the routed top
     - within 25 ps of the stated figure
   * - flat insertion and skew
     - clock report of the routed top
     - at most 600 ps and 100 ps
   * - sinks and port registers at SS
     - clock report of the routed top
     - 500 to 600 ps and 550 to 600 ps
   * - ports against the cluster's clock
     - flat timing of the routed top
     - setup and hold met at SS and FF
   * - slice utilization
     - floorplan figures of each routed slice
     - 54%
   * - hold buffer area
     - each routed run
     - within 10% of cell area
   * - static IR drop
     - sign-off of each level
     - 0.8% slice, 2.2% top
   * - spare cells: share of cell area, farthest cell from a cluster
     - spare report of each routed level (``make own-spares``)
     - about 1%, at least 0.8%; at most 30 um
