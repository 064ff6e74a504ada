==================
004 Mutant checks
==================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The first run on the
top, at commit 5f87e08 with the nine runs of that time, took 9 minutes on
eight cores::

  FAIL  mutants  1 of 2 items passed, 551 s
        fail all: 76.667 % (at least 85), 23 of 30 caught

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutated logic
   * - 4
     - ``psb_slice_egress.sv``, the order index of answers in ``u_slice1``
   * - 5
     - ``psb_push_dist.sv``, the slot credits of one slice
   * - 7
     - ``psb_load_pipe.sv``, the way that a write kills in a load's read, ``u_slice2``
   * - 10
     - ``psb_tag_array.sv``, the age update in ``u_slice2``
   * - 15
     - ``psb_sync.sv``, a stage of the ring request FIFO's read pointer held at 1
   * - 20
     - ``psb_desc_ring.sv``, a ring base written while the ring is busy
   * - 29
     - ``psb_lookup_control.sv``, the flagged entry's index in ``u_slice3``
   * - 102 (control)
     - ``psb_mesh_ingress.sv``, the counter snapshot

The bench then grew directed steps in every slice: replacement orders set by
loads and then by writes, loads a few cycles after a push to another way of
their set, bursts of writebacks held back and released, each consumer's channel
filled with snoops held off, eight pushes of one line flagged in turn, a pop
between a push's two flits and a base written into every busy ring. Which step
catches which mutant was not traced one by one.

After those steps (commit 539fd5e), with no other sign-off run on the
machine, the top's check caught 28 of 30 and 20 of 20 (422 s of mutants) and
the slice's caught 27 of 30 and 19 of 20 (214 s). The slice's mutants sit in
all four slices, since one module serves every instance. In CI, beside the
layout steps, the two checks took 880 s and 639 s with four cores each.

Six survivors are left. None is proved equivalent; each was reproduced by hand
and passes the bench, and the reasons below come from reading the RTL.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - top 7, ``return_killed_ways``
     - The arbiter grants a write only when no load is in the request register,
       so no load is in the result stage when the term is set.
   * - top 15, ring request FIFO synchronizer
     - The FIFO reports full one entry early at two pointer values, which
       delays a register request by a few ring cycles; at most four requests
       are outstanding, so the real full is never reached.
   * - slice 1, ``examine``
     - A lookup context is ready only for a message still in the channel.
   * - slice 21, cancelled writeback in the write queue
     - The push then writes when the cancelled entry's turn comes, which delays
       its descriptor until mesh out drains; the specification allows it.
   * - slice 22, arbiter reset
     - The stages flush within three reset cycles, and all they feed is held in
       reset; the reset lasts at least 20 ns.
   * - slice 108, ``token_miss``
     - While a live victim entry holds a line, the line is never valid in the
       tags, so the other branch gives the same answer.

The first of these also suggests that ``hit_ways & (result_killed_ways |
written_now)`` in ``psb_load_pipe`` is always zero; 64 directed loads of a line
about to be written all missed. It is left in the RTL and listed as a weakness.
