=====================
011 Mutant proofs
=====================

The sign-off's mutant check leaves five survivors (runs/008): top 7 and 15,
slice 1, 22 and 108. Four were argued equivalent from the RTL without a formal
proof. This record gives formal proofs for two of them, top 7 and slice 22, and
for the claim that the load pipe's killed-ways term is dead logic. The design is
unchanged.

The survivors as the sign-off names them
========================================

``signoff run signoff/psb_slice.toml --only mutants -j 4`` and
``signoff run signoff/psb_top.toml --only mutants -j 3``, each with an
``--out`` of its own, at commit 0f9a6f1::

  PASS  mutants      2 of 2 items passed, 230 s
        note: survivor 1 (all): rtl/slice/psb_lookup_control.sv:239: u_ingress.head_valid
              stuck at 1 in '!decision_active && head_valid', in the logic of
              u_lookup_control.examine
        note: survivor 22 (all): rtl/slice/psb_sram_arbiter.sv:190: u_arbiter.core_rst_n
              stuck at 1 in 'if (!core_rst_n) begin', in the logic of
              u_arbiter.return_lookup
        note: survivor 108 (control): rtl/slice/psb_lookup_control.sv:363:
              'decision_victim_match != 4'b0000' stuck at 0, in the logic of
              u_egress.token_miss

  PASS  mutants      2 of 2 items passed, 620 s
        note: survivor 7 (all): rtl/slice/psb_load_pipe.sv:95: u_slice2.u_arbiter.access_way[0]
              stuck at 0 in '4'b0001 << access_way', in the logic of
              u_slice2.u_load_pipe.return_killed_ways (Yosys's $shl, pin B, bit 0 of 2)
        note: survivor 15 (all): rtl/lib/psb_sync.sv:10:
              u_ring_node.u_request_fifo.gen_sync[1].u_read_to_write.stage1 stuck at 1

The draw and the survivors are the same as in runs/008.

Proofs
======

``make formal`` (``tests/formal/formal.mk``) runs three proofs with SymbiYosys,
each from a folder of its own under ``build/formal/``. Each writes its mutant
from the RTL by a script whose edits must each match exactly once, so that a
changed source stops the proof rather than proving something else. Each ``.sby``
file has a task ``prove``, which must pass, and a task ``bad``, which must end in
a counterexample; the make target fails unless both end so. All three took under
two seconds together.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Proof
     - Claim and assumptions
     - Result
   * - ``killed_ways``
     - The SRAM arbiter and the load pipe connected as in ``psb_slice``, every
       other input free, any start state, the first edge a reset edge and the
       reset free after it: whenever ``result_load`` is high,
       ``result_killed_ways`` is zero. k-induction at depth 6.
     - proved. ``bad`` (the term is zero in every cycle from the fourth on)
       fails at step 4, on a write into the return stage's set.
   * - ``load_pipe_m7``
     - The same pair, and beside them top mutant 7's load pipe on the same
       inputs and the same arbiter outputs, both load pipes from the same
       start state, the first edge a reset edge and the reset free after it:
       every output of the mutant equals the RTL's in every cycle. Property
       directed reachability (``abc pdr``), which needs no depth.
     - proved. ``bad`` reads a load pipe whose term sets a killed way at every
       access; it fails at step 6 on ``hit_update``.
   * - ``arbiter_m22``
     - Two arbiters, the RTL and slice mutant 22 (no reset on
       ``return_lookup``), on the same inputs from the same start state, the
       reset asserted in the first two cycles and every later reset at least
       two cycles long: every output is equal in every cycle after the first
       two. ``abc pdr``.
     - proved. ``bad`` allows a reset of one cycle and fails at step 5 on
       ``result_lookup``.

Each proof's start-state assumption was seen to matter: with the equality of
one register (``access_line``) taken out of ``arbiter_m22``, the proof failed
at once on ``tag_data`` and ``access_line``.

What the proofs show, and what they do not
==========================================

- Top 7 is equivalent to the RTL in every reachable state after a reset edge.
  The proof ties the mutant's loop through the arbiter to the RTL's outputs:
  since every output of the mutant equals the RTL's, the arbiter that the
  mutant would drive in its slice sees the same values, and by induction over
  the cycles the slice with the mutant behaves as the RTL. That last step is an
  argument, not part of the proved model.
- Slice 22 is equivalent to the RTL for every reset of two cycles or more. The
  interface specification (Resets) asks for 20 ns at the pin, which reaches the
  slice as at least 18 cycles. The sign-off's own proof allows a reset of a
  single cycle, which is why it leaves the mutant undecided, and the ``bad``
  task shows the difference it would find there.
- The killed-ways term is dead logic in the RTL: ``hit_update`` is its only
  reader and is gated by ``result_load``. It stays, since the RTL is frozen.
- Slice 1 and 108 stay argued (runs/008), without a proof. Their invariants
  run through the ingress, the lookup control, the pending table, the tag
  SRAMs and the write queue; no harness was written for them.
- Top 15 stays a survivor: the mutant only delays the ring node's answers, and
  the specification gives no latency for them, so no test written from it can
  tell the two apart.

``make formal`` is part of ``make test``, so CI runs the proofs at every landing.
