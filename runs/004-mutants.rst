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
     - What the bench lacked
   * - 4
     - ``psb_slice_egress.sv``, the order index of answers
     - answers overtaking in slice 1
   * - 5
     - ``psb_push_dist.sv``, slot credits of one slice
     - a full channel with snoops held off
   * - 7
     - ``psb_load_pipe.sv``, the way a write kills in a load's read
     - a load a few cycles after a push to another way of its set
   * - 10
     - ``psb_tag_array.sv``, age update
     - replacement orders set by loads and then by writes
   * - 15
     - ``psb_sync.sv`` in the ring request FIFO's read pointer
     - none found: the FIFO stops short of full either way (still survives)
   * - 20
     - ``psb_desc_ring.sv``, a base written while the ring is busy
     - a base written into every busy ring
   * - 29
     - ``psb_lookup_control.sv``, the flagged entry's index
     - eight pushes of one line flagged in turn
   * - 102 (control)
     - ``psb_mesh_ingress.sv``, counter snapshot
     - a pop between a push's two flits

After the bench grew those steps (commit 539fd5e), a run on the same draw
caught 28 of 30 and 20 of 20 at the top, and the slice's check, whose mutants
lie in ``u_slice0``, passed both draws. The CI runs both checks at every
landing; on a clean copy of that commit they took 880 s (top) and 639 s
(slice) with four cores each, beside the layout steps.

Two mutants of the top still survive: survivor 7 in ``u_slice2`` and survivor 15,
a synchronizer stage of the ring FIFO's pointer held at 1. Neither is shown to
be equivalent.
