===================================
Glasgow-PSB interface specification
===================================

Every data port of Glasgow-PSB uses a valid and ready pair. A transfer happens
at a rising edge of the port's clock at which both are high. The block's ready
outputs depend only on its own state, never on the same cycle's valid or data,
so a sender may also lower valid before a transfer, and only transfers count.
The block's valid outputs hold, with their data, until the transfer. Edges are
counted from a transfer, so "edge t + 5" is the fifth rising edge after the edge
t of the transfer. Before and after mean at an earlier and at a later edge. Bit
0 is the least significant bit, and byte 0 of a line sits in bits [7:0] of its
first flit.

The constants below are in the package ``psb_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Name
     - Value
     - Meaning
   * - ``PENDING_ENTRIES``
     - 8 (8 to 32)
     - push entries per slice, a parameter of ``psb_slice`` that the top
       leaves at ``PENDING_ENTRIES_DEFAULT``
   * - ``VICTIM_ENTRIES``
     - 4
     - victim entries per slice
   * - ``SLOT_COUNT``
     - 8
     - channel slots per slice, one for every message
   * - ``SNOOP_IDS``
     - 8
     - snoop numbers (3 bits) and gather rows
   * - ``RSP_CREDITS``
     - 4
     - ``rsp_`` beats the gather buffers per slice

A line address is addr[39:6] (34 bits). The set is addr[11:6], the tag
addr[39:12] and the 128-bit chunk of a load addr[5:4].

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``mesh_in_valid``
     - in
     - 1
     - core
     - a mesh flit is offered
   * - ``mesh_in_ready``
     - out
     - 1
     - core
     - the block takes the flit
   * - ``mesh_in_flit``
     - in
     - 256
     - core
     - flit data
   * - ``mesh_in_side``
     - in
     - 64
     - core
     - sideband header, see `Mesh sideband`_
   * - ``mesh_out_valid``
     - out
     - 1
     - core
     - a flit is offered to the mesh
   * - ``mesh_out_ready``
     - in
     - 1
     - core
     - the mesh takes it
   * - ``mesh_out_flit``
     - out
     - 256
     - core
     - flit data
   * - ``mesh_out_side``
     - out
     - 64
     - core
     - sideband header
   * - ``snoop_valid``
     - in
     - 1
     - core
     - a directory snoop is offered
   * - ``snoop_ready``
     - out
     - 1
     - core
     - the block takes it
   * - ``snoop_addr``
     - in
     - 40
     - core
     - snooped address, line in [39:6], [5:0] ignored
   * - ``consN_ld_valid``
     - in
     - 1
     - core
     - consumer N offers a load
   * - ``consN_ld_ready``
     - out
     - 1
     - core
     - the block takes it, see `Loads`_
   * - ``consN_ld_addr``
     - in
     - 40
     - core
     - load address, [3:0] ignored
   * - ``consN_ld_rvalid``
     - out
     - 1
     - core
     - a load's answer, high for one cycle
   * - ``consN_ld_hit``
     - out
     - 1
     - core
     - the answer is a hit
   * - ``consN_ld_data``
     - out
     - 128
     - core
     - chunk addr[5:4] of the line on a hit, zero on a miss
   * - ``consN_pop_valid``
     - out
     - 1
     - core
     - a descriptor is offered to consumer N
   * - ``consN_pop_ready``
     - in
     - 1
     - core
     - consumer N pops it
   * - ``consN_pop_desc``
     - out
     - 64
     - core
     - the descriptor, see `Descriptor`_
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - a register ring beat is offered
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - the node takes it
   * - ``ring_in_data``
     - in
     - 16
     - ring
     - ring beat
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - the node offers a beat to the next node
   * - ``ring_out_ready``
     - in
     - 1
     - ring
     - the next node takes it
   * - ``ring_out_data``
     - out
     - 16
     - ring
     - ring beat
   * - ``core_clk``
     - in
     - 1
     -
     - 900 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - 200 MHz register ring clock, asynchronous to ``core_clk``. It may stop
       between ring messages outside a reset, and the core ports and the
       registers go on.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in ``shift``, where it bypasses the reset synchronizers, and 0 in
       ``func``
   * - ``scan_in``
     - in
     - 36
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 36
     -
     - chain outputs, 0 in the RTL

N is 0 to 3. Chains 0 to 7 are in slice 0, 8 to 15 in slice 1, 16 to 23 in
slice 2, 24 to 31 in slice 3 and 32 to 35 in the top.

Mesh sideband
=============

Both ``mesh_in_side`` and ``mesh_out_side`` use this layout.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [2:0]
     - kind
   * - [3]
     - beat, 0 for the first flit and 1 for the second
   * - [9:4]
     - node, the producer on mesh in and the destination on mesh out
   * - [11:10]
     - consumer, 0 to 3
   * - [45:12]
     - line address addr[39:6]
   * - [61:46]
     - the 16-bit user tag of a mesh in PUSH, the count of a mesh out CREDIT
       in [53:46], or the snoop number of a mesh out SNOOP_DATA or SNOOP_MISS
       in [48:46], and zero otherwise
   * - [63:62]
     - zero

The block ignores mesh in bits [63:62], and every bit of a field that a kind
does not use. It drives unused mesh out bits to zero.

Mesh in
-------

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 60

   * - Kind
     - Value
     - Flits
     - Use
   * - PUSH
     - 1
     - 2
     - a line for consumer [11:10] from producer [9:4], beat 0 with bytes 0 to
       31 and beat 1 with bytes 32 to 63
   * - REFILL
     - 2
     - 1
     - L2 refill notice for consumer [11:10], node = the requesting L2's node,
       beat 0, data ignored

The two flits of a PUSH are consecutive accepted transfers. The second matches
the first when it has kind PUSH, beat 1, and the same node, consumer and line
address. The user tag is taken from the first flit. The ingress holds the first
flit until the second arrives and forwards the pair, so a lone first flit never
holds a push entry.

A flit is malformed when its kind is neither PUSH nor REFILL, when it is a PUSH
beat 1 that does not match a held first flit, or when it is a REFILL with beat
1. A held first flit is malformed when the next accepted flit does not match
it, and that next flit is then handled on its own. Every malformed flit is
dropped and adds one to ``MALFORMED_COUNT``.

A PUSH is checked against the credit counter of its producer and consumer (see
`Credits`_) when it leaves the ingress for its slice. That is after its second
flit has been accepted, and it can be many cycles later while the push waits for
a channel slot or a free push entry in its slice. A push whose counter is at or
above its limit is dropped, which adds one to ``DROP_COUNT`` and has no other
effect. Otherwise the counter increments and the push goes to its slice.
``mesh_in_ready`` is low while the ingress cannot take a flit, for example
while the push at the head waits for a free push entry in its slice.

Snoops go to the slices between mesh in messages, never between the two flits
of a PUSH, and their order with mesh in is given under `Reference order`_.
While mesh in is saturated each accepted snoop costs one mesh in cycle. A read
of ``CREDIT_LIMIT`` takes the credit check for one cycle, and a first flit
waits in that cycle.

Mesh out
--------

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 19 20 30

   * - Kind
     - Value
     - Flits
     - Node [9:4]
     - Consumer [11:10]
     - Line [45:12] and data
   * - WRITEBACK
     - 1
     - 2
     - ``DIR_NODE``
     - the slice
     - victim line and its data
   * - SNOOP_DATA
     - 2
     - 2
     - ``DIR_NODE``
     - the holder's slice
     - snooped line and its data
   * - SNOOP_MISS
     - 3
     - 1
     - ``DIR_NODE``
     - 0
     - snooped line, data zero
   * - REFILL_DATA
     - 4
     - 2
     - requesting node
     - the slice
     - notice's line and its data
   * - REFILL_MISS
     - 5
     - 1
     - requesting node
     - the slice
     - notice's line, data zero
   * - CREDIT
     - 6
     - 1
     - producer
     - the consumer
     - line zero, data zero, count 1 to 128 in [53:46]

Line data leaves as on mesh in, bytes 0 to 31 in beat 0 and 32 to 63 in beat 1.
The two flits of a message are consecutive accepted transfers with no other flit
between them. Messages leave in any order, except as `Reference order`_ and
`Requests that meet`_ state. A message goes to the value of ``DIR_NODE`` that
holds when its first flit is offered, and its second flit carries the same node
even if ``DIR_NODE`` is written in between.

Snoops
======

A snoop transfer on ``snoop_valid`` and ``snoop_ready`` offers a 40-bit address
with its line in [39:6]. ``snoop_ready`` is low while no snoop number is free,
while any slice has no free channel slot, in reset, for at least one cycle
after each accepted snoop, and while an accepted snoop waits behind a mesh in
message that was complete before it. The distributor gives each accepted snoop a free
number (0 to 7), which appears in the response's sideband [48:46] for
information. Every accepted snoop gets exactly one SNOOP_DATA or SNOOP_MISS on
mesh out. Responses to different snoops leave in any order. A number is given
again only after every slice has answered it and the last flit of its response
has left on mesh out. A number given earlier would let a slow slice's answer
count toward the new snoop.

Line ownership
==============

A stashed line is owned, and the block relies on two rules that it cannot
check. The producers and the L2s must keep them.

1. A line that one consumer's slice may hold is pushed again only to that
   consumer. To move the line to another consumer, the producer first regains
   it through the directory, whose snoop takes it from every slice. A line
   pushed to a second consumer while the first still holds it gives two owned
   copies. A snoop then takes both, the first SNOOP_DATA leaves mesh out, and
   the second is discarded with both its flits.
2. A refill notice goes to the consumer whose slice may hold the line. A notice
   to another consumer answers REFILL_MISS while the holder keeps the line, and
   the L2 then reads stale memory.

Consumer ports
==============

Loads
-----

The consumer drives ``consN_ld_valid`` and ``consN_ld_addr``. A load accepted at
edge t is answered at edge t + 5. ``consN_ld_rvalid`` is high at that edge only,
with ``consN_ld_hit`` and ``consN_ld_data``. Every load is answered exactly five
cycles later, hit or miss, so loads answer in order. A miss returns zero data.

``consN_ld_ready`` is a flop in slice N gated by the slice's own reset, and it
is low in every cycle in which that reset is asserted, the first one included.
It is low for one cycle at a time while a non-load access in slice N would
still wait for the SRAMs after the current cycle, so while one waits it is low
at least every other cycle. Outside reset it is low at no other time, and never
two cycles running. The load port is the only path through the top without a
register, since ``consN_ld_*`` connect straight to ``u_sliceN.ld_*``.

The bound on the other accesses holds for each access on its own. A tag lookup,
a line write, a snoop's line read or a victim's line read waits at most 8
cycles from its request to its grant at the SRAMs. A message that needs several
accesses, or a lookup that reads the tags again, can take longer in all. The
pipeline model shows the bound only with two push entries per slice, where the
longest wait is 5 cycles. A run with three entries was stopped after 15 minutes
without a result, so no model shows it at 8 entries, and the testbench is to
measure the longest wait at full size.

A load hits when its line is in slice N's stash and no push entry or victim
entry of slice N holds the line. A hit sets the line's loaded flag and makes it
the most recently used of its set. At the ports this gives these rules, where P
is a push of the load's line to consumer N:

1. A hit returns 16 bytes of one push P, never a mix of two pushes, and P's
   second flit was accepted before the load.
2. A hit never returns P's data if, before the load was accepted, the
   descriptor of a younger push of the line to consumer N was popped, the
   response of a snoop or refill notice that took P's data left mesh out, or a
   WRITEBACK of P's data left mesh out.
3. A load accepted after P's descriptor was popped hits with P's data, unless
   another push to consumer N into the line's set, or a snoop or refill notice
   of the line, was accepted between 8 cycles before P's first flit and 8
   cycles after the load. Then it may also miss, or hit with a younger push's
   data.

Pops
----

The block drives ``consN_pop_valid`` and ``consN_pop_desc``, and the consumer
drives ``consN_pop_ready``. Descriptors of consumer N are offered in the order of
their pushes in the reference order, one per accepted push. Each pop
(``consN_pop_valid`` and ``consN_pop_ready`` high) returns one credit to the
descriptor's producer. A descriptor is posted only after its line has been
written, so a load after the pop finds the line under rule 3 above.

``consN_pop_valid`` rises only against one of four tokens of consumer N. A pop
whose credit joins the CREDIT flit being gathered gives its token back at once,
and a CREDIT flit queued for mesh out keeps one until it moves into the mesh out
register. Pops of consumer N therefore pause while four of its CREDIT flits are
queued, so with mesh out held up to six wait: four queued, one being gathered
and one in the mesh out register.
Once high, ``consN_pop_valid`` holds with its descriptor until the pop.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [33:0]
     - line address
   * - [39:34]
     - producer
   * - [55:40]
     - user tag
   * - [62:56]
     - ring slot, the SRAM index the descriptor was written to
   * - [63]
     - 1

Ring slots of one consumer are consecutive modulo 128. The first descriptor
after a core reset takes slot 0, and the first after a new ``RING_BASE`` has
taken effect takes slot ``RING_BASE``.

Credits
=======

The ingress keeps a counter for every producer p (0 to 63) and consumer c (0 to
3), 256 in all, each with its limit in ``CREDIT_LIMIT[c][p]``. An accepted push
increments its counter (see `Mesh in`_). A pop of a descriptor of producer p
from consumer c decrements that counter 3 cycles after the pop, and returns one
credit to p in a CREDIT flit with consumer c. A CREDIT flit leaves mesh out
only after its counter has been decremented, so a producer may push again as
soon as it receives it. A post dropped into a full ring returns its credit in
the same way. Credits of one producer and consumer that wait for mesh out may be
merged into one CREDIT flit, with a count of 1 to 128. Every pop returns exactly
one credit.

The reset value of every limit is 2, so each consumer's limits sum to 128, the
ring depth. The block stores any 8-bit limit. Keeping each consumer's sum at or
below 128 is the software's task, and a post into a full ring is dropped and
counted in ``OVERFLOW_COUNT``. Up to four credits of dropped posts per consumer
can wait to be sent. More can pile up only when the limits sum above 128 while
mesh out is held off, and the return of those credits is then not specified.

Throughput
==========

The block takes one mesh in flit every cycle, one push every two cycles
(28.8 GB/s), under the sustained workload:

- Mesh in carries pushes only, spread evenly over the four consumers, with
  ``mesh_in_valid`` high in every cycle of the measuring window.
- Each consumer's pushes go to at most 256 lines that fill its slice without
  eviction (256 consecutive lines, for example), so after the first fill every
  push overwrites a line in place.
- Each consumer issues a load every other cycle to its own lines.
- Every consumer pops whenever ``consN_pop_valid`` is high, and
  ``mesh_out_ready`` is high.
- Producers push within their credits, and there are no snoops or refill
  notices.

Every load hit then answers in five cycles, as every load does. One slice alone
takes pushes at a lower rate, given in the Glasgow-PSB specification under Mesh
bandwidth, so the rate needs the pushes spread over the consumers. Snoops and
``CREDIT_LIMIT`` reads each take a mesh in cycle (see `Mesh in`_), and the
sustained workload has neither.

Pushes to new lines into a full stash each evict a line. With
``mesh_out_ready`` high in every cycle and every consumer popping, the block
takes them at the new-line rate of at least one push every three cycles
(19.2 GB/s), since each takes two WRITEBACK flits and at most one CREDIT flit
of mesh out.

The testbench's ``workload`` run measures the first case over a steady window
after the first fill. It prints ``FIGURE push_gbps`` (accepted push bytes over
the window's time at the run's clock period), ``FIGURE load_hit_cycles`` (the
longest load hit, in edges from acceptance to answer) and
``FIGURE mesh_out_pct`` (the share of cycles with a mesh out transfer). The
``evict`` run pushes new lines only after a first fill, with every consumer
popping and ``mesh_out_ready`` high, and prints ``FIGURE newline_gbps``.

Register ring
=============

The ring is 16 bits wide on ``ring_clk``. ``ring_in_valid`` stays high from a
message's first beat to its last and is low for at least one cycle between
messages, and the node keeps the same framing on ``ring_out``. Beat 0 of every
message is the header.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Header bits
     - Field
   * - [15:14]
     - kind, 0 read request, 1 write request, 2 response OK or 3 response
       error
   * - [13:8]
     - hops
   * - [7:0]
     - tag

A read request is the header and an address. A write request is the header, an
address and data. A response is the header (kind 2 or 3, hops 0, the request's
tag) and data (the read data, or 0).

A request with hops 0 is for this node. The node takes it off the ring and
answers it. Any other request is forwarded with hops - 1, and responses are
forwarded unchanged, whatever their length. A message ends at the last beat
before ``ring_in_valid`` falls. The node forwards cut-through, each beat leaving
on ``ring_out`` at least 2 ``ring_clk`` cycles after it was taken, and a
forwarded message leaves without a gap between its beats. The node sends its own
responses between forwarded messages, in the order of its requests. When a
response of its own and a forwarded message both wait, they take turns. A
request for this node that is not exactly two beats (read) or three beats
(write) long is answered with response error and has no effect.

Each request for this node gets exactly one response. A request counts as
answered once its response's header is offered on ``ring_out``. The node keeps
the tags of up to four unanswered requests. With four unanswered,
``ring_in_ready`` stays low at the first beat of the next message until one is
answered, which also holds up forwarding. A response leaves only when both of
its beats are held in the ring side, so no reset of the core domain cuts one
short.

A register write takes effect, and a read samples, at one edge between the
acceptance of the request's last beat on ``ring_in`` and the first beat of its
response on ``ring_out``. An event on a core port less than 8 ``core_clk``
cycles outside that interval may fall on either side of it.

Registers
---------

Addresses are 16 bits. Values sit in the low bits, and other bits read 0 and
are ignored on a write. A write to a read-only register, or any access to an
address not listed, is answered with response error and has no effect. Every
write to a counter clears it, whatever its data.

.. list-table::
   :header-rows: 1
   :widths: 20 22 14 10 34

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000 + 64c + p
     - ``CREDIT_LIMIT[c][p]``
     - RW, 8 bits
     - 2
     - credit limit of producer p and consumer c
   * - 0x100 + c
     - ``RING_COUNT[c]``
     - RO, 8 bits
     - 0
     - descriptors in ring c, the pop buffer's included (0 to 128)
   * - 0x104 + c
     - ``RING_BASE[c]``
     - RW, 7 bits
     - 0
     - first slot of ring c, see below
   * - 0x108 + c
     - ``HIT_COUNT[c]``
     - RW, 16 bits
     - 0
     - load hits of consumer c, wraps
   * - 0x10C + c
     - ``MISS_COUNT[c]``
     - RW, 16 bits
     - 0
     - load misses of consumer c, wraps
   * - 0x110
     - ``DROP_COUNT``
     - RW, 16 bits
     - 0
     - pushes dropped for lack of credit, stops at 0xFFFF
   * - 0x111
     - ``MALFORMED_COUNT``
     - RW, 16 bits
     - 0
     - malformed mesh in flits, stops at 0xFFFF
   * - 0x112
     - ``OVERFLOW_COUNT``
     - RW, 16 bits
     - 0
     - descriptor posts dropped into a full ring, stops at 0xFFFF
   * - 0x113
     - ``DIR_NODE``
     - RW, 6 bits
     - 0
     - destination node of writebacks and snoop responses
   * - 0x114
     - ``BLOCK_ID``
     - RO, 16 bits
     - 0x5053
     - block identity

A write of ``RING_BASE[c]`` while ring c and its pop buffer are empty moves both
ring pointers there at once. Otherwise the value is stored, reads back at once,
and moves the pointers at the first edge at which the ring and its pop buffer
are empty and no post arrives. A core reset sets it back to 0.

Slice ports
===========

``psb_slice`` is placed four times. Every port except ``ld_*`` is launched and
captured by a flop on both sides, and the load port behaves as ``consN_ld_*``.
The slice's ``core_rst_n`` also gates ``ld_ready`` directly (see `Resets`_).

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
   * - ``core_rst_n``
     - in
     - 1
     - synchronous active-low reset, synchronized and flopped by the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs, 0 in the RTL
   * - ``psh_valid``
     - in
     - 1
     - one beat of a push, or a refill notice
   * - ``psh_kind``
     - in
     - 1
     - 0 push, 1 refill notice
   * - ``psh_beat``
     - in
     - 1
     - push beat, 0 first and 1 second, always in the cycle after beat 0
   * - ``psh_addr``
     - in
     - 34
     - line address
   * - ``psh_node``
     - in
     - 6
     - producer of a push, requesting node of a refill notice
   * - ``psh_utag``
     - in
     - 16
     - user tag of a push. The slice takes ``psh_addr``, ``psh_node`` and
       ``psh_utag`` of a push from beat 0.
   * - ``psh_data``
     - in
     - 256
     - flit data of a push
   * - ``snp_valid``
     - in
     - 1
     - a snoop, never in a cycle with ``psh_valid`` and never between the two
       beats of a push
   * - ``snp_addr``
     - in
     - 34
     - line address
   * - ``snp_id``
     - in
     - 3
     - snoop number
   * - ``psh_slot_free``
     - out
     - 1
     - pulse, one channel slot freed
   * - ``psh_entry_free``
     - out
     - 1
     - pulse, one push entry freed
   * - ``rsp_valid``
     - out
     - 1
     - one beat toward the gather
   * - ``rsp_kind``
     - out
     - 3
     - mesh out kind, 1 to 5
   * - ``rsp_beat``
     - out
     - 1
     - 0 first and 1 second
   * - ``rsp_addr``
     - out
     - 34
     - line address
   * - ``rsp_node``
     - out
     - 6
     - requesting node of a refill answer, else 0
   * - ``rsp_snoop_id``
     - out
     - 3
     - snoop number of a snoop answer
   * - ``rsp_data``
     - out
     - 256
     - beat data, zero on a miss beat, and the line of the message at the head
       of the response order while ``rsp_valid`` is low
   * - ``rsp_credit``
     - in
     - 1
     - pulse, the gather freed one ``rsp_`` beat buffer
   * - ``dsc_valid``
     - out
     - 1
     - descriptor post
   * - ``dsc_desc``
     - out
     - 56
     - descriptor bits [55:0]
   * - ``evt_ld_hit``, ``evt_ld_miss``
     - out
     - 1
     - pulse with each answered load, hit or miss
   * - ``ld_valid``, ``ld_addr``
     - in
     - 1, 40
     - as ``consN_ld_valid`` and ``consN_ld_addr``
   * - ``ld_ready``, ``ld_rvalid``, ``ld_hit``, ``ld_data``
     - out
     - 1, 1, 1, 128
     - as ``consN_ld_ready``, ``consN_ld_rvalid``, ``consN_ld_hit`` and
       ``consN_ld_data``

Channel and credits
-------------------

After reset the distributor holds ``SLOT_COUNT`` slot credits and
``PENDING_ENTRIES`` entry credits for each slice, and each slice holds
``RSP_CREDITS`` beat credits. The distributor sends a push only with one slot
and one entry credit of that slice, both beats on consecutive cycles, a refill
notice with one slot credit, and a snoop with one slot credit of every slice and
a free snoop number, in the same cycle to all four slices. At most one message
enters a slice in a cycle.

A message frees its slot when its lookup is decided. A push frees its entry
after its line write, or, when a snoop or refill notice flagged it, after the
second beat of the answer from its line buffer. Each free gives one pulse on
``psh_slot_free`` or ``psh_entry_free``. Two entries freed in one cycle are
counted and pulsed on successive cycles, so a ``psh_entry_free`` pulse can come
a cycle late. A slice sends an ``rsp_`` beat only with a beat credit, starts a
two-beat message only with two, and each ``rsp_credit`` pulse returns one.

Slice answers
-------------

Every snoop gets exactly one ``rsp_`` message from every slice, SNOOP_DATA (two
beats) from the holder or SNOOP_MISS (one beat). A refill notice gets
REFILL_DATA or REFILL_MISS, and a victim leaves as WRITEBACK. The two beats of a
message are consecutive beats of the slice's stream.

A slice's ``rsp_`` messages are in the order in which it decided them, with one
exception. The answer of a flagged push joins the order at the push's line
write, into room that the flag reserved, so the answer to a later snoop of
another line can go ahead of it. A snoop or refill notice answered from a victim
whose writeback had not begun is sent in the writeback's place. A writeback
cancelled by a push sends nothing, and its victim entry is freed when its turn
in the order comes, after its line has been read.

The gather forwards each slice's stream to mesh out in order. It takes a
slice's snoop answer only after every earlier WRITEBACK or REFILL beat of that
slice has left on mesh out, and it sends one response per snoop, when the
holder answers or when all four have missed.

A slice posts one descriptor (``dsc_valid`` with ``dsc_desc``) per accepted
push, in the cycle after the line's write to the data SRAMs, in the order of its
pushes. Posts have no flow control, since credit limits keep a ring from
overflowing. ``evt_ld_hit`` or ``evt_ld_miss`` pulses in the cycle of each
``ld_rvalid``.

Slice rules
-----------

These rules produce the reference order below. The message model ``msg`` and
the pipeline model ``pipe`` check them at small sizes, and both pass (see the
Glasgow-PSB design review).

1. Messages take their lookup in arrival order. A push takes its entry, and a
   refill notice or snoop its slot, on arrival. A message that cannot be
   decided waits at the head of the channel, and the slice's younger messages
   wait behind it.
2. A snoop or refill notice that matches a push entry takes no entry. It flags
   the newest matching push entry and is answered from that entry's line buffer
   after the entry's write (SNOOP_DATA or REFILL_DATA), and the line is then
   invalidated. The descriptor is still posted after the write. An entry holds
   one flag. A second snoop or notice whose newest matching entry is already
   flagged waits at the head of the channel until that push has been written,
   and then answers miss behind the first answer. A miss sent at once could
   reach the directory or the L2 ahead of the data.
3. A snoop or refill notice that finds its line in the stash takes a victim
   entry for its answer, and waits at its lookup while none is free. The line
   is invalid from that decision on, and the entry pins the way until the line
   has been read. One that matches a victim entry whose writeback has not begun
   is answered with the victim's data, and the writeback is dropped. If the
   writeback's first beat has gone out on ``rsp_``, the writeback is always
   finished. The snoop or notice then waits until the second beat has gone out,
   and answers miss behind it.
4. A load that matches a push entry or a victim entry that is not cancelled, in
   the cycle of its SRAM read, answers miss. A cancelled victim entry holds only
   dead data, and the newer push entry of the same line makes the load miss
   until that push is written. The cycles are given in the Glasgow-PSB specification
   under Load-hit timing.
5. A push pins its way at its own lookup, not at arrival, and the way stays
   pinned until the entry is freed. A push of a new line takes an invalid way
   that no entry pins, if the set has one. Otherwise it takes a victim entry and
   evicts a valid way that no entry pins, the least recently used loaded way if
   there is one, else the least recently used way. A push that finds no such
   way, or no free victim entry, waits at its lookup. A push whose line is in a
   victim entry cancels the writeback if it has not begun and takes a way as a
   new line. If the writeback has begun, the push's write waits until the
   writeback's second beat has gone out on ``rsp_``.
6. A push to a line in the stash overwrites it in its own way. Of two pushes to
   one line, the younger takes the older's way at its lookup and writes only
   after the older entry has been freed, its flagged answer included. Line
   writes and descriptor posts of a slice follow its pushes' arrival order.
7. Loads come first at the SRAMs. Every other access waits at most 8 cycles,
   as `Loads`_ states.
8. A line write makes its way the most recently used and clears its loaded
   flag. A load hit sets the flag and makes the way the most recently used,
   unless the way is written after the load's SRAM read. The hit then leaves
   the flag and the age as the write set them.

Reference order
===============

Every answer of the block follows from one order of events, in which each event
takes effect at once on a simple stash of four ways per set and consumer, with a
list of victims per consumer. The events are:

- An accepted push (at its second flit), refill notice or snoop, in the order
  in which the distributor takes them.
- The start of a writeback, at any time after its victim's eviction unless a
  later event has removed the victim first.
- A load hit, as it updates the replacement state.

Mesh in messages are in their mesh in order. A snoop accepted at least 8 cycles
after a mesh in message's last flit comes after it, one accepted at least 8
cycles before the message's first flit comes before it, and in between either
order is correct. A push updates the replacement state at its line write, so a
load hit and a push to the same set may update it in either order if the load
is accepted between 8 cycles before the push's first flit and the pop of the
push's descriptor.

The events act as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Effect
   * - push of line X with data v to consumer c
     - If X is in c's stash, v replaces it in its way. Otherwise, if X is a
       victim of c whose writeback has not started, the victim is removed and
       no WRITEBACK of it ever appears. X is then added as a new line, into an
       invalid way if the set has one, else into the way of the replacement
       choice, which becomes a victim. The way becomes the most recently used
       with its loaded flag clear, and the descriptor is posted. A way emptied
       by a snoop or refill notice counts as invalid only once that response
       has left mesh out. Until then a push may take it or evict the
       replacement choice instead.
   * - refill notice of X for consumer c
     - If X is in c's stash, REFILL_DATA with its data, and X leaves. Else, if X
       is a victim of c whose writeback has not started, REFILL_DATA with the
       victim's data, and the victim is removed. Else REFILL_MISS.
   * - snoop of X
     - The same test on every consumer at one point. The holder answers, and
       the response is SNOOP_DATA with its data. With no holder it is
       SNOOP_MISS.
   * - start of a writeback
     - The victim leaves the stash's state. Its two WRITEBACK flits leave on
       mesh out ahead of the response to any snoop or refill notice of that
       line that comes later in the reference order.
   * - load hit on a line
     - The way becomes the most recently used, with its loaded flag set.

The replacement choice for a full set is the least recently used loaded way if
the set has a loaded way, else the least recently used way.

Requests that meet
==================

The tables give the outcome wherever requests can meet on one line, entry,
buffer, ring slot, register or credit, or state that the order is free. Each
outcome follows from the reference order.

One line
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Meeting
     - Outcome
   * - two pushes of X to one consumer
     - Written in mesh in order, each posting its descriptor after its own
       write. The descriptors are popped in that order.
   * - pushes of X to two consumers
     - Producers must not do this while the first consumer may hold X (see
       `Line ownership`_). If they do, each slice holds an owned copy, a snoop
       of X takes both, and the first SNOOP_DATA leaves mesh out while the
       second is discarded.
   * - push and load of X
     - The load rules under `Loads`_. A load that finds the push in its entry
       answers miss.
   * - push and snoop of X
     - In the reference order, within the 8-cycle window. A snoop after the
       push gets SNOOP_DATA with the push's data, X leaves the stash, and the
       descriptor is still posted. A snoop before the push is answered from the
       earlier state, and the push then writes X as a new line.
   * - push and refill notice of X for the same consumer
     - In mesh in order, with the outcomes of the previous row and REFILL
       responses.
   * - push of X while X waits as a victim
     - A writeback that has not started is cancelled, no WRITEBACK of the old
       data appears, and the push writes X as a new line. A started writeback
       leaves whole, and the push's data is written after it. A later snoop or
       refill notice gets the push's data.
   * - push into a full set and younger pushes to that set's lines
     - The push of the new line waits at its lookup until a victim entry is
       free and a way is left that no entry pins, and the younger messages of
       that consumer wait behind it. Its victim is the replacement choice, and
       every push completes once mesh out drains.
   * - two snoops of X
     - In snoop port order. The first takes X, and the second gets SNOOP_MISS
       unless a push of X lies between them. Their responses leave in any
       order.
   * - snoop and refill notice of X
     - In the reference order, within the 8-cycle window. The first takes X.
   * - snoop or refill notice of X while X waits as a victim
     - A writeback that has not started is dropped, and the answer is DATA with
       the victim's data. A started writeback leaves whole, and the answer waits
       for its second flit and is a miss that leaves mesh out after it.
   * - snoop or refill notice of X while X is both pushed again and a victim
     - The push holds the newest copy, so the answer is DATA with the push's
       data after its write. A started WRITEBACK leaves first, and one that had
       not started was cancelled by the push.
   * - a second snoop or refill notice of X while an earlier one waits for a
       push of X
     - If no younger push of X lies between them, the later one waits at the
       head of its slice's channel, holding up that slice's younger messages,
       until the push is written. It then gets a miss, which leaves mesh out
       after the earlier one's SNOOP_DATA or REFILL_DATA. A younger push of X
       in between answers the later one instead, as in the row above.
   * - load and snoop or refill notice of X
     - The load rules under `Loads`_. A load accepted after the response has
       left mesh out misses, or hits with a younger push of X under those
       rules.
   * - load of X while X waits as a victim
     - Miss.
   * - loads of one consumer
     - Each is answered at its own edge t + 5, in order.

One entry, buffer or number
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Resource
     - Outcome
   * - push entries
     - A push takes an entry on arrival. While a slice has no free entry, a push
       for it waits in the ingress, which holds up mesh in for every consumer.
       An entry is freed after its line write, or, if it was flagged, after the
       second beat of its answer.
   * - channel slots
     - Every message takes one, and a snoop one in every slice, until its
       lookup is decided. ``snoop_ready`` is low while any slice has none free.
   * - victim entries
     - A push that evicts a line, and a snoop or refill notice that takes a
       line from the stash, each need one and wait at their lookup while none
       is free. An entry is freed once its message's second beat has gone out
       on ``rsp_``, or, when a push cancelled its writeback, once its turn in
       the slice's response order has come.
   * - snoop numbers
     - Eight. ``snoop_ready`` is low while none is free. A number is free again
       once all four slices have answered it and its response has left mesh
       out.
   * - credit tokens of a consumer
     - Four. ``consN_pop_valid`` rises only with a free token, and pops of
       consumer N pause while four of its CREDIT flits are queued. A queued
       flit keeps its token until it moves into the mesh out register.
   * - gather beat buffers
     - A slice sends an ``rsp_`` beat only with a credit.
   * - SRAMs of a slice
     - Loads first, any other access within 8 cycles, under slice rule 7.
   * - mesh out
     - The two flits of a message are consecutive. Messages from the four
       slices and CREDIT flits leave in any order, except that a response to a
       snoop or refill notice of a line follows every WRITEBACK of that line
       that started before it in the reference order.

One ring slot
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Meeting
     - Outcome
   * - post and pop on one ring
     - Pops follow posts in order. A slot is written again only after its
       descriptor has been popped. A post into a full ring (``RING_COUNT`` of
       128) is dropped, counted in ``OVERFLOW_COUNT`` and returns its credit. A
       post within 8 cycles after the pop that frees a full ring may be kept or
       dropped.
   * - ``RING_BASE`` write and posts
     - The new base takes effect at once if the ring is empty, else at the
       first edge at which it is empty and no post arrives. Posts before that
       continue from the old pointer.

One register
------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Meeting
     - Outcome
   * - two requests to one register
     - Applied in ring order. A read after a write returns the written value.
   * - counter clear and counted events
     - Events before the write's interval are cleared, and events after it are
       counted, within the window under `Register ring`_.
   * - ``CREDIT_LIMIT`` write and a push check
     - A push is checked against the limit that holds when it leaves the
       ingress. One whose second flit is accepted after the interval gets the
       new limit. One accepted before it gets the old limit if it left the
       ingress before the interval, and the new one if it was still waiting
       there, even with only its first flit taken.
   * - ``CREDIT_LIMIT`` read and mesh in
     - The read takes the credit check for one cycle, so a first flit waits
       one cycle.
   * - ``DIR_NODE`` write and mesh out
     - A message whose first flit is offered after the interval goes to the
       new node, and one before it to the old node.
   * - ``RING_COUNT`` read and posts or pops
     - The count at one edge within the interval.
   * - register request and core reset
     - Answered with response error, and a write may or may not have taken
       effect, so every register holds its reset value after the core reset.
       A request near the end of the reset may instead be carried out after it
       and answered normally, as `Resets`_ states.

One credit counter
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Meeting
     - Outcome
   * - pop and push check of one producer and consumer
     - The pop's decrement reaches the counter 3 cycles after the pop. A push
       whose second flit is accepted at that edge or later is checked against
       the new value. One accepted earlier is checked against either value,
       since it may wait in the ingress past that edge.
   * - credits of one producer and consumer waiting for mesh out
     - May be merged into one CREDIT flit.
   * - pops for one producer from two consumers
     - Separate counters and separate CREDIT flits, told apart by the consumer
       field.

Resets
======

Each reset is asserted asynchronously at its pin, passes a two-flop
synchronizer in its own domain, and then resets flops synchronously. Hold a
reset low for at least 20 ns (four ``ring_clk`` cycles) with both clocks
running, so that both domains see it. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * -
     - ``core_rst_n`` alone
     - ``ring_rst_n`` alone
   * - ``mesh_in_ready``, ``snoop_ready``, ``consN_ld_ready``
     - 0
     - unaffected
   * - ``mesh_out_valid``, ``consN_ld_rvalid``, ``consN_pop_valid``
     - 0
     - unaffected
   * - ``ring_in_ready``, ``ring_out_valid``
     - the ring keeps forwarding, and requests for this node are answered with
       response error (data 0), except near the end of the reset (below)
     - 0
   * - stash, entries, victims, channels, snoop numbers, credit counters
     - cleared, with every line invalid, no writeback sent and the rings
       empty
     - kept
   * - registers
     - reset values
     - kept
   * - ring FIFOs
     - cleared on both sides
     - cleared on both sides
   * - requests in flight
     - pushes, refill notices and snoops not yet answered are lost, and a ring
       request whose answer is lost is answered with response error
     - a ring request not yet answered gets no response, and a write may or may
       not take effect

The listed outputs are 0 from the fifth ``core_clk`` edge after ``core_rst_n``
falls, or the fourth ``ring_clk`` edge after ``ring_rst_n`` falls, until the
reset ends. A transfer accepted before that is lost with the rest of the state.
A reset ends for a port at the first edge at which its ready is high again (for
an output, at which its valid may rise), and a transfer at that edge is handled
normally.

A ring request for this node whose header is accepted in the last 3
``ring_clk`` cycles before ``core_rst_n`` rises, or that waits in the node until
then behind a forwarded message, may instead be carried out after the core
reset and answered normally. After a core reset, a ring request whose header is
accepted within 4 ``ring_clk`` cycles after the core ports' readies rise may
still be answered with response error. Later ones are answered normally.

After a ring reset, ``ring_in_ready`` rises only once the core side has left its
copy of the ring reset, so the first request after it is answered normally. If
the node took a beat of a message before the ring reset, it drops the rest of
that message, up to the fall of ``ring_in_valid``. A message whose first beat is
offered during the reset is taken whole once ``ring_in_ready`` rises.

In ``shift`` (``test_mode`` = 1) the synchronizer outputs are bypassed by the
raw pins. Both resets must be asserted when ``test_mode`` falls, and held for
at least 20 ns after it, since the synchronizers restart from the chains'
contents. While
``test_mode`` is high every flop shifts its chain, so the ports carry the chains'
contents and the rules above do not hold. Once it falls with both resets held,
the listed outputs are 0 from the fifth ``core_clk`` edge and the fourth
``ring_clk`` edge after the fall, as after the fall of a reset pin, until the
resets end.

The slice's ``core_rst_n`` is synchronous, one flop stage after the top's
synchronizer. From the first edge at which it is low until the reset ends, the
slice holds ``psh_slot_free``, ``psh_entry_free``, ``rsp_valid``,
``dsc_valid``, ``evt_ld_hit``, ``evt_ld_miss`` and ``ld_rvalid`` at 0 and
ignores its inputs. ``ld_ready`` is the AND of its flop and ``core_rst_n``, so
it is low already in the first cycle in which ``core_rst_n`` is low at the
slice, and no load is accepted at the edge that starts the reset. The top's
units that talk to a slice enter and leave reset on the same edges as the
slice.
