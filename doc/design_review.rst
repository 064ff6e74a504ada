=========================
Glasgow-PSB design review
=========================

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. Rows R1 to R11 are the faults it
found, rows S1 to S5 the cases of a second review of the plan, row S6 a
fault that the message model found, row S7 one that the gate-level runs of
the routed slice found, and rows N1 to N3 those of a review of the revised
outline and clock plan. Every fix is in the specification. A test
or run marked planned has not run yet. Bench runs, all passing at 8 push
entries, are ``workload``, ``evict``,
``resets``, ``collide_a``, ``collide_b``, ``regs`` and ``random``.

The protocol models are ``msg`` and ``pipe``, and ``make model`` runs them. The
message model passes in two runs, ``msg_two`` (2,022,984 states) and
``msg_one`` (1,091,793 states), and the pipeline model passes in ``pipe``
(570,646 states). Each of their 13 weakened rules stops on its expected error
under ``make model-hazards``. They run at small sizes, and a model marked as
passing covers its row only at those sizes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Mesh out moves one flit a cycle. Once the stash is full, each push to a
       new line needs two writeback flits and a credit flit, so such pushes run
       at one every three cycles (19.2 GB/s).
     - The sustained workload overwrites lines in place, credits are merged
       per producer, and the new-line rate is stated.
     - ``workload`` passes (28.80 GB/s, mesh out 50% busy), ``evict``
       passes (20.85 GB/s)
   * - R2
     - high
     - A push waits in a queue while a later snoop or refill notice of the same
       line passes it, so the stash and the directory or L2 both end up with
       the line.
     - One in-order channel per slice, and a push is sent only against a free
       entry, which it takes on arrival.
     - ``msg`` passes, ``collide_a`` passes (push, then a refill notice and
       a snoop one cycle behind it)
   * - R3
     - high
     - Pushes wait for victim entries while snoops that match them take the
       reserved entries, and nothing can complete.
     - A matching snoop or refill notice flags the push entry and takes none.
       Victims have their own entries.
     - ``msg`` passes, ``collide_a`` passes (the same case with every push
       entry full)
   * - R4
     - high
     - A snoop or refill notice of a line waiting as a victim misses
       everywhere, and the directory serves stale memory.
     - Snoops, refill notices and loads match victim entries. An unstarted
       writeback is dropped and its data answers.
     - ``msg`` passes, ``collide_a`` passes (snoop, refill notice and load
       to a victim line, mesh out held)
   * - R5
     - high
     - One slice answers two snoops out of order, and a gather that pairs
       answers in order sends one snoop's data as the other's response.
     - Snoop numbers travel with each snoop and answer, and the gather keeps a
       row per snoop.
     - ``collide_b`` passes (two snoops answered out of order by one slice)
   * - R6
     - high
     - A reset of one domain leaves the ring FIFOs' pointers out of step, so
       stale register writes replay or the ring stops.
     - Each reset clears both FIFOs on both sides, the node answers error
       during core reset, and a message cut by ring reset is dropped.
     - ``resets`` passes (each reset alone in mid-message, access in the
       first cycle after)
   * - R7
     - medium
     - Loads every cycle take every SRAM cycle, so pushes never look up and
       mesh in stops.
     - Other accesses wait at most 8 cycles, and ``ld_ready`` falls at least
       every other cycle while one waits.
     - ``pipe`` passes at two push entries, ``collide_b`` passes (loads
       every cycle with pushes), and the bench's arbiter check holds the
       8-cycle bound in every slice on every run at 8 entries (longest wait 6
       cycles, runs/008)
   * - R8
     - medium
     - With one counter per producer, a consumer that stops popping holds every
       credit, or a 129th push blocks its slice.
     - Counters per producer and consumer, limits summing to 128 per consumer,
       and a push beyond its credit is dropped and counted.
     - ``collide_b`` passes (a stalled consumer, a push beyond credit)
   * - R9
     - medium
     - The area estimate took 0.16 um2 a cell, and the slice came out 58.9%
       full with its SRAMs too tall for the north half.
     - Area is counted from flops and other cells, and the outline is redrawn
       from synthesis, and again from the routed slice: the slice is now
       138.5 x 178.2 um and the die 604 x 251.1 um (runs/009).
     - runs/002 (53.3%), held to 54% by ``check-floorplan-slice`` in CI
   * - R10
     - medium
     - ``PENDING_ENTRIES`` set from the synthesis count lands about 13% over
       116,000 cells as placed.
     - It is set from the count after the first placement with its repair,
       and later growth is reported apart.
     - first placed run's cells per level, which set ``PENDING_ENTRIES`` to 8
   * - R11
     - medium
     - Loads refresh a line's age, so lines pushed but not yet read are evicted
       first.
     - A loaded flag per line. Victims come from invalid ways, then loaded
       ways, then by age.
     - ``collide_a`` passes (a set with read and unread lines takes a new
       push)
   * - S1
     - high
     - A line waits as a victim while mesh out is stalled and is pushed again.
       A snoop then returns the old data from the victim while the new data
       stays in the stash.
     - A push cancels an unsent writeback of its line. If sending has begun,
       its write waits for the writeback's second beat. Snoops answer from the
       newest copy.
     - ``msg`` and ``pipe`` pass, ``collide_a`` passes (push to a line
       waiting as a victim)
   * - S2
     - high
     - Port budgets count from the block's 500 ps clock, but the cluster
       balances to 600 ps, so a mesh input path of 500 ps passes sign-off and
       fails in the cluster by 77 ps, and short outputs fail hold.
     - Flat timing also checks every ``core_clk`` port against an external
       clock with 600 ps insertion.
     - flat-timing script (``make own-flat``) runs; on runs/007 inputs miss
       setup by up to 158.5 ps and outputs miss hold by up to 157.8 ps at SS,
       so the row stays open
   * - S3
     - high
     - A push of a new line waits for a victim entry while younger pushes to
       its set's four lines pin every way, and the slice hangs.
     - A push pins its way at its own lookup, lookups keep arrival order, and
       victims come from ways that no looked-up entry pins.
     - ``msg`` and ``pipe`` pass, ``collide_b`` passes (new-line push while
       younger pushes overwrite its set)
   * - S4
     - high
     - A snoop meets a writeback with one flit sent. Dropping it leaves half a
       packet on the mesh, and missing it lets the miss pass the writeback.
     - A begun writeback always finishes, the snoop answers miss behind it,
       and the gather keeps each slice's order.
     - ``msg`` and ``pipe`` pass, ``collide_a`` passes (snoop against a
       half-sent writeback)
   * - S5
     - high
     - A core reset alone clears the ring FIFOs under a register request
       already taken, and the requester never gets an answer.
     - The ring side keeps unanswered tags in ``ring_clk`` flops and answers
       requests lost to a core reset with error.
     - ``resets`` passes (core reset with four register reads in flight)
   * - S6
     - high
     - A line held in one slice is pushed to another consumer. Both slices then
       own a copy.
     - Producers push a held line again only to its consumer. The top discards
       a second SNOOP_DATA.
     - ``msg`` passes with the rule and fails without it, ``random`` keeps
       the rule
   * - S7
     - medium
     - Scan shift under both resets. The chains load every flop, so the ports
       carry the chains' contents during shift and up to four edges after
       ``test_mode`` falls; the specification asked for idle ports for the
       whole reset.
     - The specification now leaves the ports unjudged while ``test_mode`` is
       high and counts the reset edges again from its fall (Resets, in the
       interface specification).
     - ``resets``, case "shift mode entered and left under both resets", on
       the routed slice netlist in the sign-off's gate-level runs
   * - N1
     - high
     - A delay on the common clock trunk moves every sink alike. The ports
       missed the cluster's 600 ps clock by about 159 ps, but the latest sink
       was already 98 ps after the port registers, so the delay needed would
       put it past 600 ps.
     - The spread is narrowed before the trunk is lengthened: early leaves are
       raised to the median, high-slew leaves get stronger cells, and the trunk
       between ``core_clk`` and the root takes the rest. After routing, the
       latest leaves lose the raise buffers that the placement estimate gave
       them, each slice's clock pin gets a driver of its own sized into its
       window, and the port registers' leaves are raised to 550 ps, before hold
       is repaired on the extracted wires. Every sink stands between 500 and
       590 ps at SS, the port registers between 550 and 600 ps.
     - the clock report at SS and FF with its windows, the flat timing against
       the mean and the cluster's clock in both modes, and the hold-buffer
       share, runs/015 (try 7): every sink 532.3 to 588.7 ps, port registers
       552.1 to 582.5 ps, skew 56.4 ps, the ports against the cluster's clock
       met at SS and FF (input setup +29.3 ps at SS, output hold +13.0 ps at
       FF), hold buffers 4.88% of the top's cell area
   * - N2
     - high
     - At about 54 um the south strip overflowed in global routing where every
       slice's buses met; a 150,000 um2 outline leaves about that.
     - The outline is 604 x 251.1 um within 153,000 um2, with a 59.4 um south
       strip. The gather's entries stand under their slices, and no descriptor
       SRAM stands between the slices' middle and the centre of the strip.
     - the top's global route on this outline and its congestion map, and
       ``die_area_um2`` in the sign-off, runs/009: 151,664 um2; the route
       passed in two of four placements of the settings kept, and the one
       signed off has no router violation
   * - N3
     - medium
     - At 54% the slice needs about 24,775 um2 of core, and 972 hold buffers
       in the closing stage point to a margin rather than to short paths.
     - The slice is capped at 25,500 um2. The 972 buffers went to 37 scan
       hops inside the slice at 11 to 15 ps of hold at FF under a 15 ps margin
       that only the ports need; the closing stage now repairs to 8 ps and adds
       none, and the slice is 138.5 x 178.2 um.
     - the closing stage's hold report before repair, and the routed slice at
       54.74% utilization in runs/009

Row S6 was not found by a review. The message model found it with its
environment allowed to push a held line to any consumer, and that run stops on
two owned copies. The block cannot prevent it, so the fix is a rule on the
producers, stated in the interface specification under Line ownership. To move
a line to another consumer, the producer first regains it through the
directory, whose snoop takes it from every slice.

Row S7 came from the sign-off's gate-level runs of the routed slice, where the
chains exist: in ``resets``, ``ld_rvalid`` pulsed while ``test_mode`` was high,
and the bench, which had asked for idle ports for the whole reset, failed from
every start. The RTL has no chains, so its runs could not show it. The design
resets every flop at the fourth edge after ``test_mode`` falls, as after a reset
pin's fall, and the bench now judges the ports from the fifth.

Suspected and not shown
=======================

- The top's 2.2% IR share if the grid were fed from single points. The top's
  static IR run with bump-sized sources at a regular pitch settles it.
- M4 and M6 tracks in the south strip beside a descriptor SRAM, counted at 77%
  in use before straps. The first global route of the top settles it.
- Slice hold buffers near the 10% ceiling. The hold buffer area of the slice's
  first routed run settles it.
- A push whose second flit never arrives holding an entry. The ingress now
  holds a first flit until its pair arrives, and ``random`` sends lone first
  flits to show it.
- Scan state left in the reset synchronizers when ``test_mode`` falls. The
  four-state simulation, leaving ``shift`` with both resets asserted, settles
  it.
- Deadlock if the mesh does not keep responses in their own class. The
  integration notes require it, and ``msg`` passes its deadlock check with mesh
  out draining on its own.
