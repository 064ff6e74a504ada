============================
014 Surviving mutants again
============================

Three mutants of the sign-off's draw (runs/004) still stood without a test or
a proof after runs/011: top 15 and slice 1 and 108. The RTL was not changed
for any of them.

Slice 1, ``examine``
====================

``tests/formal/lookup_control_m1.sby`` proves the invariant of runs/008 on the
ingress, the SRAM arbiter and the lookup control at the slice's size (8
pending entries): a ready lookup context at ``head_parity`` implies
``head_valid`` in every cycle after the first reset edge. The mutant holds
``head_valid`` at 1 in ``examine``, so its ``examine`` equals the RTL's in every
reachable state. The other units are cut, and their outputs are free inputs
with no assumption.

The proof rests on one assumption that is not proved here: no message arrives
while the channel holds 8. The top keeps it by its slot credits, one coming
back per pop, and the bench checks it by the ingress's own assertion. The task
``bad`` drops that assumption and ends in a counterexample at step 17, after 16
arrivals without a pop wrap the count. Six auxiliary assertions strengthen the
induction; without them k-induction fails at depth 12.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
     - Time
   * - prove
     - k-induction, depth 4
     - pass
     - 0.5 s
   * - bad
     - bounded, depth 24, expect fail
     - counterexample at step 17
     - 1 s

Top 15, the request FIFO's synchronizer
=======================================

Every bench run was repeated on the mutant with a probe: the false full comes
4 to 92 ring cycles a run, but it never delays a request. Two pushes into the
request FIFO stand at least three ring cycles apart, and the core side pops a
word within three core cycles, so the read pointer is back before the next
push at any core period under about 1.67 ns. The ring answers' latencies in the
``regs`` run were the same, 6 to 23 ring cycles over 376 answers. So the
mutant changes no port at the specified clocks.

``tb/psb_fifo_check.sv`` checks the bisynchronous FIFO's contract in both ring
FIFOs. It counts the words on each side, delays each count by the two
synchronizer edges of the other side, and fails the run by ``$error`` when the
writer is refused while the crossed read pointer shows fewer than four words,
when the reader sees empty with words crossed or a word that has not crossed,
or when a word comes out that was not written or out of order. Each of these
was seen to fire on a mutated copy. ``make sim-fifo-mutant`` runs ``regs`` on
the RTL, which must pass, and on a copy with the mutant, which must fail by the
FIFO check; both runs take 1.7 s and run in ``make test``.

The check is bound into the simulator's runs only. The sign-off's design check
refuses a ``bind`` or a hierarchical reference in the bench, and its mutants
run on a flattened design, so its own mutant check still counts top 15 as a
survivor (28 of 30 caught in the whole draw, 20 of 20 in control logic, as in
runs/008; ``signoff run signoff/psb_top.toml --only mutants``, 466 s).

Slice 108, ``token_miss``
=========================

No proof was reached. A reading of the RTL found no reachable state in which
``decision_victim_match`` and ``decision_tag_hit`` are both set, and so no bench
case. The argument of runs/008 also needs facts it does not state: writes
leave in decision order, so that the tags that a decision reads are current
and no line is valid in two ways, and the write queue's check of a live victim
cannot miss one allocated in the same cycle.

``make formal-bounded-lookup-m108`` runs the whole slice, with a tag SRAM that
keeps one freely chosen set and free words for every other, against the
mutant's condition and about 40 supporting facts. It is a bounded check, not a
proof, and stays out of ``make formal``:

.. list-table::
   :header-rows: 1

   * - Task
     - Depth
     - Result
     - Time
   * - claim
     - 18
     - no failing trace
     - 1,249 s
   * - invariants
     - 12
     - no failing trace
     - 722 s
   * - bad, expect fail
     - 18
     - counterexample at step 17
     - 34 s

The branch that the mutant changes is first reached at step 17, so the claim is
checked in the last step only, and no eviction fits in the depth. k-induction with
the supporting facts needed seven more facts at depths 4, 2 and 1 and then gave
no answer within 10 to 30 minutes; those facts are not in the check.

Left
====

- Slice 1's proof assumes the full-channel rule, which only the bench checks.
- Slice 108 has no proof; its bounded check assumes a free channel slot and
  entry for each arrival and never a push and a snoop in one cycle, and runs in
  ``func`` with the slice's own assertions taken out.
- Top 15 still counts as a survivor in the sign-off's draw, whose bar the bench
  meets with it.
