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

After those steps (commit 539fd5e), a run on the same draw
caught 28 of 30 and 20 of 20 at the top, and the slice's check, whose mutants
lie in ``u_slice0``, passed both draws. The CI runs both checks at every
landing; on a clean copy of that commit they took 880 s (top) and 639 s
(slice) with four cores each, beside the layout steps.

Two mutants of the top still survive: survivor 7 in ``u_slice2`` and survivor 15,
a synchronizer stage of the ring FIFO's pointer held at 1. Neither is shown to
be equivalent.
