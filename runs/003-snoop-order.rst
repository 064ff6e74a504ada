==============================
003 Snoop overtaking a push
==============================

With ``PENDING_ENTRIES`` at 8 the bench's random run failed, where it passed at
16::

  fail run/test=random,seed=3: BENCH FAIL, after: ERROR [5744.4 ns] cycle 5171:
  snoop of line 0800000c2 returns push 1032, which is not the line's data at
  any point the snoop may take

The distributor sent a held snoop at the first message boundary it could. A
push that was complete in the ingress but waiting for a free push entry did not
count as such a boundary, so the snoop went first, found the line's older copy
in a victim entry and returned it. With 8 entries the entries are often all
busy while mesh out is held off, and pushes then wait tens of cycles. The
specification orders a snoop after every mesh in message that was complete
8 cycles before it.

Flits held in the ingress when a snoop is accepted are now marked, and the
snoop goes only after every marked message (commit f2a535a). The same runs
showed that loads missed for up to 700 cycles behind a cancelled victim entry,
after the newer push's descriptor had been popped. Loads now ignore cancelled
victim entries (commit 7832ff8).

.. list-table::
   :header-rows: 1

   * - RTL
     - Random seeds 1 to 55, 8 entries
     - 16 entries
   * - before both fixes
     - 11, 22 and 31 fail on snoop data, among others
     - not run on every seed
   * - snoop order fixed
     - 32 and 39 fail on load misses
     - not run
   * - both fixed
     - all pass
     - all pass

Seeds 56 and above fail in the bench itself, which writes a ``DIR_NODE`` value
wider than the register's 6 bits. The sign-off runs use seeds 1 to 3.
