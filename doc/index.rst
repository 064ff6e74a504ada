=====================
Glasgow-PSB documents
=====================

Glasgow-PSB is the push buffer and stash queue of one four-core cluster, built
in ASAP7 for 900 MHz. Start with the specification for the design, and use the
interface specification when you write or check a test.

- `Glasgow-PSB specification <plan.rst>`_ gives the units, clocks, resets,
  memories, floorplan, timing budgets, power and scan.
- `Glasgow-PSB interface specification <interface.rst>`_ gives every top and
  slice port, the message and register formats, the resets, and the outcome
  wherever requests meet.
- `Glasgow-PSB integration notes <integration.rst>`_ give what the cluster can
  rely on and what it must provide.
- `Glasgow-PSB design review <design_review.rst>`_ lists the faults found in
  the plan and by the protocol models, their fixes, and the tests and runs
  for each.
