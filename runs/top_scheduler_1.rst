Top scheduler checks
====================

The top's reference model kept its scheduler checks off, and its
conformance bound took a chosen tolerance of 2 ticks, or 6 in the dense run.
The egress merge changes how the slices interleave, not the order within one
slice, so the checks apply at the top once the delay from a charge to
``out_data`` is allowed for. This record covers the bench change of commit
ab916c7 and the specification of commit 1e50e14, on the frozen RTL of
commit 524b2a5. The RTL, the constraints and the layout flow did not change.

Cause and change
----------------

The tolerance is now derived in the specification, section AMBR
conformance: E = ceil((D + T) / TICK_PERIOD), with D = L + N (F + G + K) =
5 + 8 x (3 + 4 + 3) = 85 cycles from the slice's read stage to ``out_data``
and T = 2 cycles of the slices' tick lag behind TICKS. The bench counts a
tick 2 cycles before TICKS, so that the tick of an acceptance is the slice's
tick at its read stage, and it adds those 2 cycles to T.

=========== ========== ======================
TICK_PERIOD Run        E (before, chosen)
=========== ========== ======================
16          workload   6 (2)
24          dense      4 (6)
48          sessions   2 (2)
64          shaping    2 (2)
96          held       1 (2)
900         latency    1 (2)
=========== ========== ======================

The bench's tick count was wrong after every TICK_PERIOD write: it started
the new period at the write's answer, while the design keeps the running
interval. After a write of 64 from 900 the bench counted 10 ticks that the
design had not issued, and its ticks then fell 57 cycles ahead of the
design's. The bench now sends the write just after a tick, fails the run if
the answer comes later than 2 cycles before the next tick, and takes the new
period at that tick. Only the axi run, whose raw period and enable writes
leave the tick unknown, adds one tick to E.

The model's level check on dequeues is at -E R, and its share check is on.
Each slice's passing descriptors must leave ``out_data`` in the order of
their acceptance. The model predicts a pass by charging it at its acceptance
tick, and a slice that charges it a tick later with the level at the burst
loses that tick's refill. The first version of the order check therefore
failed the dense run on handle 1786 (context 4, cycle 7606): the model
predicted a pass at a level of 19 B, and slice 4 queued it at -11 B after a
capped pass had cost it 30 B. The check now holds only sure passes to the
order: those whose model level covers the refill that a capped pass can
lose, and those released in the tick of their acceptance, since a queued
descriptor waits for a tick. The axi run also holds TICKS to one tick per
16 cycles since reset, where it read the count only as differences.

What was run
------------

.. code-block:: sh

   # the top bench built as tb/bench.mk builds it, at -j 4, and its twelve runs
   signoff run signoff/ambr_top.toml --only bench,coverage,mutants -j 4 --out build/verif/top_fn_sched

Every run of the top bench passes. Lines from the sign-off run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  mutants      2 of 2 items passed, 1440 s
   SIGNOFF PARTIAL ambr_top (not signed off): 3 passed

Sure passes held to their slice's order, per run of the sign-off run: dense
2,141, sessions 1,024, workload 64, shaping 32, latency 32, backpressure 32,
fairness 20, reset 19, held 16, init 9, hol 2, axi 0.

A scratch copy of the bench that reads the slices' read stage (not
committed, as the bench may not reach inside the design) gave the longest
time from the read stage to ``out_data`` with ``out_ready`` high: 70 cycles
in the dense run, 42 in init, 35 in sessions, 32 in held, 18 in shaping,
against D = 85.

Each new check was seen to fail on a bad input, in scratch copies:

============================ ============================================ ===========
Check                        Bad input                                    Failing run
============================ ============================================ ===========
level at -E R                loads and dequeues ignore the level's sign   dense, cycle 2564, 20 errors
TICKS since reset            bit 28 of the tick counter inverted          axi, cycle 2408
slice order                  expected order with each pair swapped        dense, sessions
share                        limit of 0.1 quantum                         dense
============================ ============================================ ===========

A column egress buffer that gives its second entry first fails the dense
and sessions runs on the model's bearer order, double releases and the
conservation check before a sure pass meets it.

Mutants
-------

The draw is the default one, and the RTL is that of the last sign-off, so
the same mutants are drawn as in run record Top sign-off 2. A hang counts as
caught, and one control mutant was proved equivalent and replaced.

=================== ========================= ========================= =====
Figure              Top sign-off 2 (main)     This run                  Bar
=================== ========================= ========================= =====
mutants, all        27 of 30                  27 of 30 (20 caught,      26
                                              7 hung)
mutants, control    16 of 20                  16 of 20 (13 caught,      14
                                              3 hung)
lines covered       100%                      99.5% (1,086 of 1,091)    90%
branches covered    99.1%                     98.7% (453 of 459)        90%
=================== ========================= ========================= =====

The survivors are the same kind as before, all inside the slices: a take
pointer bit of the scheduler, a constant of the dequeue kind in the issue
check, the session SRAM's write-buffer drain, the enqueue kind in the
scheduler's ready, the held-session SRAM write, the scheduler's free-entry
search and a bearer bank's write buffer. The stronger checks caught no
further mutant. Coverage lost 5 lines and 2 branches in the slice's port
checks (``slc_drr.sv`` line 217 and ``slc_issue.sv`` line 89: a scheduler
operation that finds its bearer bank busy). The runs now wait for a tick
before each period write, which moves their traffic, and no run meets that
conflict any more. This was not followed further.

Late change
-----------

``eco/bench.patch`` no longer applied: 2 hunks of the top bench and 1 of the
model met the changed lines. The patches were written again by
``eco/make_patch.sh top-scheduler-eco-edits``, from a branch of the edits
rebased onto this one. ``eco/rtl.patch`` came out unchanged. In the
specification patch the conformance bound now adds E ticks and the charge
C. With ``make eco-source`` all three apply, and ``make eco-bench``
(at ``ECO_BENCH_JOBS=4``) passes 12 of 12 slice runs and 12 of 12 top runs.

What went unchecked
-------------------

* The model makes a session inexact when it is configured after its first
  tick, since the refresh walker may have refreshed it under the old rate.
  The level check skips such a session and the order check takes no pass of
  it that the model calls unsure. In the workload and fairness runs most
  descriptors are of that kind.
* The derivation of D rests on the east merge's round of at most 8 slots.
  It is a bound by argument, seen to hold with a margin of 15 cycles in the
  dense run, and not proved.
* Coverage of the slice's bank-busy branches, lost with this change (see
  Mutants).
* Runs with ``out_ready`` held low check no conformance bound, or carry only
  sessions far inside their bounds.
