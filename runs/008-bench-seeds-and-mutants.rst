==============================
008 Bench seeds and mutants
==============================

This record covers the testbench changes of commits 588f4ac to 9a0bd53 and the
runs that checked them. The RTL is the frozen RTL of commit f08b7d4, unchanged.

Random seeds
============

The random run writes ``DIR_NODE`` as 8 plus the seed, and the register holds
6 bits. From seed 56 up the value wrapped, the block sent writebacks and snoop
answers to the wrapped node, and the reference model expected the unwrapped
one. Seed 56, before the fix::

  ERROR [362.7 ns] cycle 327: snoop answer for line 08000005c sent to node 0, not DIR_NODE 64
  ERROR [420.5 ns] cycle 379: writeback of line 180000040 sent to node 0, not DIR_NODE 64

The run now writes 8 plus the seed modulo 56, which stays within 6 bits and
away from the reset value 0 (commit 5ec55f3). This was a fault of the bench,
not of the block. The seeds are listed in ``tests/cases/random_seeds.txt``,
and you run them all with ``make sim-seeds``, which is outside CI. Before the
fix the seeds ran in Verilator on the bench of commit 56e567f. After it they
ran at commit 9a0bd53 with ``make sim-seeds`` in the four-state simulator (60
s for all 60) and again in Verilator, with the same result in both.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Before the fix
     - After the fix
   * - 1 to 10
     - pass, each
     - pass, each
   * - 11 to 20
     - pass, each
     - pass, each
   * - 21 to 30
     - pass, each
     - pass, each
   * - 31 to 40
     - pass, each
     - pass, each
   * - 41 to 50
     - pass, each
     - pass, each
   * - 51 to 55
     - pass, each
     - pass, each
   * - 56, 57, 58, 59 and 60
     - FAIL, each (``DIR_NODE`` wrapped)
     - pass, each

No seed misses after the fix.

SRAM arbiter wait bound
=======================

``tb/psb_arbiter_wait_check.sv`` is bound into every ``psb_sram_arbiter``. It
counts the cycles that each lookup, line write and line read request waits
before its grant, fails the run with ``$error`` when one waits more than 8
cycles, and prints the longest waits at the end of the run. Every run of the
bench has the design at full size, with ``PENDING_ENTRIES`` at 8. ``make sim`` now
also fails a run on the simulator's exit status, which is how the check
reports. The check reaches inside the block, so it is in ``tb/files.f`` only.
The sign-off's bench and netlist runs don't read it, because their benches must
not reach inside the design.

The longest waits in ``make sim`` at commit 9a0bd53, over the four slices:

.. list-table::
   :header-rows: 1

   * - Run
     - Lookup
     - Write
     - Read
   * - workload
     - 2
     - 2
     - 1
   * - evict
     - 4
     - 2
     - 4
   * - resets
     - 5
     - 4
     - 4
   * - collide_a
     - 1
     - 1
     - 1
   * - collide_b
     - 5
     - 4
     - 3
   * - regs
     - 1
     - 0
     - 0
   * - random, seeds 1 to 3
     - 6
     - 6
     - 6
   * - random, seeds 1 to 60
     - 6
     - 6
     - 6

To see the check fail, the bound was lowered to 1 cycle in a run that was
thrown away, with ``make sim TB_RUNS=test=collide_b,arbiter_wait_limit=1``::

  sim test=collide_b,arbiter_wait_limit=1: FAIL, 1.84 s
  sim: 1 runs failed

Its log begins::

  ERROR: tb/psb_arbiter_wait_check.sv:46: psb_tb.dut.u_slice1.u_arbiter.u_wait_check:
         lookup request waited 2 cycles, more than 1

That run gave 240 such errors and exit status 1, while its bench verdict line
still read BENCH PASS.

At commit 9a0bd53 every run of ``make sim`` and ``make sim-verilator`` passes,
and the sign-off's bench group passes on both levels (58 s for the top's nine
runs).

Mesh out backpressure
=====================

``collide_b`` ends with mixed random traffic (pushes into full sets, refill
notices, snoops and pops), so every kind of mesh out message leaves. For 1,500
cycles ``mesh_out_ready`` toggles in every cycle. It then stays low for twelve
stalls of 100 to 320 cycles, each ended by a release of one or three cycles.
The reference model checks every message, and the monitor checks that a
stalled flit holds and that the two flits of a message stay together. The run
passes on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Phase
     - Flits taken
     - Two-flit messages split
   * - toggling, 1,500 cycles
     - 666
     - 221, by a low cycle
   * - twelve stalls
     - 17
     - 4, by a stall

Resets
======

The ``resets`` run already reset each domain alone in mid-traffic, cut a ring
message with each reset and presented an access on every port to be taken at
the first edge after each reset. Two gaps were closed (commit 5b9c186). Two of
the four register requests in flight at the first core reset are now writes,
and the registers must hold their reset values afterwards, so a write that
lands after the reset fails the run. Mesh out and the pop ports are now ready
from the end of a core reset, so their first transfers also happen at the
first edge they can.

The power figure comes from the whole ``workload`` run (7,478 ns in the
sign-off run recorded in run 007), which includes the reset, the warm-up fill, the final
snoop sweep and the register reads. The sustained window is from
``window_start_ns`` to ``window_end_ns`` (2,637.5 ns to 5,970.5 ns), and the
run prints both. The sign-off configurations of both levels don't yet name that
window, so the power figure does not rest on the sustained workload alone.

Mutants
=======

The sign-off's mutant check ran on both levels with the same draw as run 004,
since the RTL has not changed::

  $ signoff run signoff/psb_top.toml --only mutants -j 4 --out OUT
  PASS  mutants      2 of 2 items passed, 539 s
  all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

  $ signoff run signoff/psb_slice.toml --only mutants -j 4 --out OUT
  PASS  mutants      2 of 2 items passed, 243 s
  all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The top's check ran at commit 5b9c186 and the slice's at commit 9a0bd53, one
after the other with four threads each.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught, run 004 (commit 539fd5e)
     - Caught now
     - Survivors now
   * - top
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 7, 15
   * - slice
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 1, 22, 108

A new ``collide_a`` case answers slice mutant 21 (commit 9a0bd53). A push to a
line whose writeback has not begun cancels it, while other writebacks wait
ahead of it behind a held mesh out. The slice rules let the push write at once,
because only a begun writeback holds a push's write. ``RING_COUNT`` must then
count every push of that consumer while mesh out stays held. With the mutant
put in by hand, the case fails, and the sign-off's check now catches it in
``collide_a``::

  ERROR [12301.0 ns] cycle 11072: cancelled writeback: 5 descriptors posted for 6 pushes while mesh out was held

The other survivors get a proof, or an argument that no test written from the
specification can tell them apart.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Survivor
     - Verdict and argument
   * - top 7, ``return_killed_ways``
     - Equivalent. ``result_killed_ways`` is read only in ``hit_update``,
       which is gated by ``result_load``. It is nonzero in cycle t only if
       ``access_write`` was high in cycle t - 2, and ``result_load`` is high in
       cycle t only if ``access_load`` was high in cycle t - 2. The arbiter
       loads both flops at one edge, either both 0 in reset or from
       ``load_valid`` and ``write_grant``, and it never grants a write while
       ``load_valid`` is high. So ``result_killed_ways`` is 0 in every cycle
       in which it is read, in the design and in the mutant. The same argument
       shows that the term is dead logic in the frozen RTL.
   * - top 15, request FIFO synchronizer
     - Survives, timing only. The ring side then sees bit 1 of the core side's
       Gray read pointer as 1. At read pointers 6 and 7 it reports full with
       three entries and with one entry, and at 0 and 1 it misses the real
       full. A FIFO entry is one request, and the node takes a request only
       while fewer than four are held or waiting, so the FIFO never holds five
       and the missed full is never reached. The early full delays a request
       by the few ring cycles that the read pointer takes to return. The
       specification gives no latency for the node's answers, so no test
       written from it can tell the mutant apart.
   * - slice 1, ``examine``
     - Equivalent, by an invariant. A lookup context is set busy only at the
       grant of a lookup for the head (``head_valid``) or for the next message
       (at least two in the channel), and it is cleared only by the head's
       decision or replay, which come after its result. A message leaves the
       channel only by that decision, at the edge that clears its context and
       makes the next message, whose context is the other one, the head. So a
       ready context at ``head_parity`` implies ``head_valid`` in every
       reachable state, and ``examine`` is the same in the mutant.
   * - slice 21, cancelled writeback in the write queue
     - Caught by the new ``collide_a`` case, in the sign-off's check too.
   * - slice 22, arbiter reset of ``return_lookup``
     - Equivalent for every reset of two or more cycles. ``return_lookup``
       feeds only ``result_lookup``, whose reset is kept. After the first reset
       edge ``access_lookup`` is 0, so after the second ``return_lookup`` is 0
       in both designs, and ``result_lookup`` is 0 at both edges. The
       interface specification (Resets) requires 20 ns of reset at the pin,
       which reaches the slice as at least 18 cycles. The sign-off's proof allows a one-cycle reset at the
       slice, which is why it leaves the mutant undecided.
   * - slice 108, ``token_miss``
     - Equivalent, by an invariant. A line that a live victim entry holds, and
       that no push has cancelled, is never valid in an unpinned way of its
       set. The push that evicts it pins the way until its own write replaces
       the tag, and a snoop or refill notice that takes it invalidates the way
       at its decision. A push of the line writes it valid again only once no
       such entry of the line is left, since the write queue holds the write
       until then. So whenever ``decision_victim_match`` is set,
       ``decision_tag_hit`` is 0 (both are sampled in the same cycle), and the
       mutant's path reaches the same ``token_miss`` under the same
       ``decision_token_space``.

The arguments for slice 1 and 108 span the ingress, the lookup control, the
pending table and the arbiter. They come from reading the RTL, and no formal
run checked them. The argument for top 7 is local to two modules.

Open
====

- Top mutant 15 stays a survivor, because the specification bounds neither the
  ring node's answer latency nor its request rate.
- The load pipe's ``result_killed_ways`` term is dead logic, as shown above.
  It stays, since the RTL is frozen.
- The power figure still uses the whole ``workload`` run, not its sustained
  window.
- The arbiter's wait check runs in ``make sim`` and ``make sim-seeds`` only,
  not in the sign-off's bench or netlist runs.
