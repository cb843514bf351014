Wheel comparison 2
==================

The timing wheel of commit 8181f9b adds one rule to the wheel of run record
Wheel comparison 1: a SESSION_CONFIG write at the write stage takes a
session that waits in a row into the due bitmap, and a session that is in
the divider goes into the due bitmap when it leaves the divider (slice
micro-architecture, section Timing wheel). Release 1.1's wheel keeps the
row of the old rate, so the two wheels now differ by design whenever the
comparison's stimulus writes a waiting session, as it does about 36,000
times in 1,000,000 cycles.

What changed in the comparison
------------------------------

- ``tests/fixtures/slc_wheel_release_1_1.sv``: release 1.1's bitmap rows
  with the same rule in bitmap form. A session write clears the session's
  bit in every row (a row's clock gate opens for it), ORs it into the due
  bitmap when it was in a row, and marks a divider stage that holds the
  session; a marked insertion goes into the due bitmap and does not set the
  rate-zero bit. The rest of release 1.1's wheel is unchanged, so the
  comparison still judges the present wheel's storage (a row number and a
  waiting bit for each session) against one bitmap a row.
- ``tests/wheel_compare/wheel_compare_tb.sv``: the bench's own due-time
  model applies the rule: a written session leaves its row and is due in
  that cycle, and a divider entry of the written session is due when it
  leaves the divider. The bench prints how often each case came up.
- ``tools/sim.mk``: the planted fault of ``make wheel-compare-fault`` is
  the same fault as before (an insertion that meets the tick emptying its
  row no longer goes straight into the due bitmap); its ``sed`` pattern
  follows the changed line.

Runs
----

``make wheel-compare`` at 3 threads, 10,000,000 cycles, WHEEL_SLOTS = 32,
on commit 8181f9b's wheel with the changes above:

=====================================================  ============  ============
Count                                                  Seed 1        Seed 2
=====================================================  ============  ============
ticks                                                  830,697       916,914
resets                                                 39            42
insertion requests                                     1,228,996     1,222,972
session writes that took a session out of a row        361,966       353,570
session writes that took a session out of the divider  1,469         1,504
insertions that met the tick emptying their row        3,303         3,668
due times checked                                      1,224,864     1,218,905
result                                                 PASS          PASS
wall time of the bench                                 33.5 s        36.7 s
=====================================================  ============  ============

Checks seen to fail:

- ``make wheel-compare-fault``: the faulty copy fails on a difference in
  ``due`` at cycle 324, as the target requires.
- Release 1.1's wheel as it was (without the rule) against commit 8181f9b's
  wheel, seed 1: ``due`` differs at cycle 294, where a write of session 12
  took it out of its row in the new wheel only.
- The first build of the changed fixture with the bench's model still
  without the rule: the model check failed at cycle 294 ("expected due 0,
  both wheels 1", session 12), so the model check sees a wheel that does
  not follow the model.

Not run: the simulator's four-state mode and Verilator builds of the
bench, which run record Wheel comparison 1 ran on the earlier wheel.
