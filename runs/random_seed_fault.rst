Random run: a dequeue checked against a later pass
==================================================

The slice bench's run test=random failed for some seeds of the simulator's
``$urandom``, on the RTL and on both netlists of the slice's first sign-off
run (gate-level items ``synth/test=random`` and ``final/test=random``, start
state 2). The RTL was right. The reference model checked a dequeue against a
level that already carried the charge of a passing descriptor that the slice
charged after the dequeue. The fix is in the model, at commit bffdc99, and
the rule it checks now stands in the specification, section AMBR
conformance.

What failed
-----------

Lines from the bench at commit ca00fe4::

  bench +verilator+seed+14 +test=random
  ERROR slice model: cycle 568: session 0 dequeued handle 8 at level -761 (negative)
  bench +verilator+seed+2 +test=random
  ERROR slice model: cycle 1615: session 16 dequeued handle 198 at level -281 (negative)

The model fails a dequeue whose highest possible level, refilled to the tick
of its release, is below minus the session's rate.

Diagnosis
---------

A copy of the RTL with prints at the write stage, outside the repository,
traced seed 14. Session 0 has a rate of 200 B per tick and a burst of
2,000 B.

=====  =====  ========================================================  ==========
Cycle  Tick   Event                                                     Level (B)
=====  =====  ========================================================  ==========
516    1      handle 6 (bearer 1, 395 B) accepted, passes               -195
522    1      handle 8 (bearer 0, 88 B) accepted and queued. The        -195
              session goes into the wheel with a delay of 1 tick
556    3      load of session 0 at the write stage                      +205
559    3      dequeue of handle 8 at the write stage, charged           +117
567    3      handle 23 (bearer 1, 966 B) accepted. The model predicts  -761 in the
              a pass and charges it at once                             model
568    3      handle 8 leaves ``out_data``. The model checks -761
593    4      handle 23 passes at the write stage                       -649
602    5      handle 23 leaves ``out_data``
=====  =====  ========================================================  ==========

The slice served handle 8 at +205 B, as the specification asks. Handle 23
reached its write stage 26 cycles after its acceptance, in the next tick.
The model charges a passing descriptor at its acceptance and a dequeue at
its release, and the dequeue was released 9 cycles after its charge. A pass
accepted in those 9 cycles came into the dequeue's check. Seed 2 shows the
same case. Session 16 was charged at +359 B in cycle 1599, and handle 236
(840 B) was accepted as a pass in cycle 1610, 5 cycles before the dequeue
left.

Fix
---

A slice releases the descriptors of a session in the order of their charges.
Every charged descriptor enters the one egress FIFO at the write stage, one
cycle after its charge, and the top keeps each slice's order. A passing
descriptor of the session that is accepted and not yet released was
therefore charged after the dequeue. The model now counts the bytes of such
passes per session and adds them back to the level before the check. That
level is an upper bound on the level at the dequeue's charge, because taking
a charge out of the history raises the level by at most that charge, with or
without the cap at the burst.

To see that the check can still fail, a copy of the RTL was changed so that
the scheduler ignored the sign of the level at the load and the dequeue.
With the fixed model, run test=limits failed (session 60 dequeued at
-1,000 B, cycle 837) and run test=dense failed (session 33 at -113 B, cycle
5340). Run test=random passed on that copy for seeds 1 to 5 and 14, so the
random run alone does not guard this rule.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - run test=random, ``$urandom`` seeds 1 to 40
     - 34 pass, seeds 2, 14, 24, 29, 32 and 38 fail
     - 40 pass
   * - ``make bench``, 12 slice and 10 top runs
     - run test=random fails from some seeds
     - all pass
   * - sign-off, ``--only lock,design,bench,coverage``
     - not run
     - PARTIAL, the 4 groups pass
   * - sign-off, ``--only gatesim``
     - run test=random fails from start state 2 on both netlists
     - 24 of 24 items pass
   * - slice synthesis, cells and estimated slack
     - 32,069 cells, +18 ps
     - 32,069 cells, +18 ps

The "before" gate-level figure is that of the slice's first whole sign-off
run (run record Slice sign-off 1), and the second run failed in the same way
(run record Slice sign-off 2). The "after" one judged the same netlists as
the second run, the synthesized netlist and the final layout of commit
f5dff51, both from the RTL of commit 6ff51b2, which this fix leaves
unchanged. The two rows of these items
in ``signoff/pending`` are removed, since nothing fails under them. The RTL
is unchanged, so synthesis gives the same netlist. The seeds were run on a
bench built from the committed sources, and only the traces of seeds 14 and
2 came from the copy with prints. ``make bench`` ran on a clean copy of
commit bffdc99.

Not checked
-----------

No directed sequence was added to the slice bench. The model's rule is a
check, not a behaviour of the RTL, and the random run exercises it from the
seeds above.
