Wheel comparison 1
==================

The timing wheel of the release 2.0 RTL freeze (commit 3538759) keeps a row
number and a waiting bit for each session. Release 1.1 kept one 128-bit bitmap for each row. The new wheel
must behave exactly as release 1.1's does, cycle by cycle. This run compares the
two wheels directly. Both take the same random inputs for 10,000,000 cycles
with WHEEL_SLOTS = 32, and every output is compared in every cycle. No output
differed.

What was run
------------

The testbench instantiates release 1.1's wheel, kept unchanged apart from its
module name, and the new wheel on one clock. In every cycle it compares
``now``, ``refresh_valid``, ``refresh_session``, ``p3_in_wheel``, ``due`` and
``rate_zero_seen``. The first difference ends the run. The testbench also
computes each insertion's delay from ``need`` and ``rate`` as the
specification gives it (Liger-AMBR specification, section Timing wheel). It
checks that release 1.1's due bitmap matches the expected due times in every
cycle. A session inserted with a delay of d ticks must fall due in the cycle
after the wheel's d-th tick, counting a tick that arrives in the insertion's
own cycle. A delay of 0 puts the session straight into the due bitmap. It
also checks ``p3_in_wheel`` against its own state for each session.

The inputs follow what the slice can present. A session is idle, waiting
(from its insertion request until the take) or in service (from the take
until it leaves service or goes back into the wheel). Queued enqueues go to
sessions in any state, and only an idle session's enqueue joins the wheel.
Loads and evictions with backlog come only from sessions in service, which
then wait again. Sessions in service with no backlog go idle. Takes follow
rotating priority and take only due sessions. A take needs a free place in
the four-member working set and never follows a take in the next cycle. Each
reset lasts 1 to 20 cycles and comes in mid-traffic. The operations and the
take of its first cycle are cut off. ``init_active`` is high for 256 cycles
after the reset, and the write stage stays empty for 3 more cycles. Ticks
alternate between dense phases (1 to 3 cycles apart) and sparse phases (16
to 1,000 cycles apart). The dense phases go below the top's smallest tick
period of 16 cycles so that the tick corners come up more often.

You run it with:

.. code-block:: sh

   make wheel-compare                        # seed 1, 10,000,000 cycles
   make wheel-compare WHEEL_COMPARE_SEED=2
   make wheel-compare-fault

The simulator was version 2026-12-14 (3b6340a265dc) (Tools, section Programs
and versions). The bench's run took 25.4 s of wall time for seed 1 and
29.9 s for seed 2. The same bench also builds and passes in Verilator 5.046,
which took 53.2 s for seed 1. It passes in the simulator's four-state mode
too, in 11.3 s, with every register unknown at start. All three builds
printed the same counts for seed 1.

Counts
------

=================================================  ============  ============
Count                                              Seed 1        Seed 2
=================================================  ============  ============
cycles                                             10,000,000    10,000,000
ticks                                              849,265       859,991
ticks in dense phases                              732,288       743,076
resets                                             41            29
insertion requests                                 961,782       975,243
insertions (requests not cut off by a reset)       961,769       975,222
insertions of delay 0                              27,985        28,156
insertions of each delay 1 to 30, fewest           21,991        21,935
insertions of delay 31                             262,288       267,016
of these, ceil(need / rate) exactly 31             22,252        22,528
of these, ceil(need / rate) above 31               195,412       197,974
of these, rate 0                                   44,624        46,514
quotients of 128 or more                           137,509       139,037
insertions that met the tick emptying their row    3,259         3,158
insertions of delay 31 in a tick cycle             39,297        42,436
takes                                              956,863       971,725
takes in a tick cycle of the wheel                 135,524       144,156
takes in an insertion cycle                        133,111       136,660
due times checked                                  957,439       972,211
refresh takes                                      695,444       705,121
rate-zero clears                                   39,870        39,717
=================================================  ============  ============

The run fails if any delay from 0 to 31 has no insertion or if any of these
counts is 0. The last line of both runs was ``WHEEL COMPARE PASS``.

Planted faults
--------------

``make wheel-compare-fault`` changes a copy of the new wheel. In the copy,
an insertion that meets the tick emptying its row no longer goes straight
into the due bitmap:

.. code-block:: text

   insert_due = final_step.valid && (delay == '0 || (tick_q && insert_falls));   original
   insert_due = final_step.valid && (delay == '0);                               copy

Only an insertion of delay 1 in a tick cycle takes this path. The copy puts
such a session in the row that falls in that cycle, and it falls due 31 ticks
late. The run with seed 1 failed at the first such insertion:

.. code-block:: text

   DIFF cycle 708 output due: release 1.1 'h6ffcea9dd8622fc7f9954b14a7def1e4, new 'h6ffcea9dd8622fc3f9954b14a7def1e4
   session 66: release 1.1 1, new 0, last request in cycle 703 with delay 1
   WHEEL COMPARE FAIL difference in due at cycle 708

Two more faults were planted by hand in copies of the new wheel, and each
copy was built and run with seed 1:

======================================================  ===============================================
Fault                                                   First line
======================================================  ===============================================
the row wraps at ``row_sum > 31`` in place of ``>=``    ``DIFF cycle 311 output due`` (session 17,
                                                        delay 4)
a fallen session keeps its waiting bit                  ``DIFF cycle 364 output due`` (session 63,
                                                        delay 5)
======================================================  ===============================================

The bench's own checks were each seen to fail once. With no seed, the last
line is ``WHEEL COMPARE FAIL no seed``. A run of 1,000 cycles fails with
``counts of 0: delay-9 resets``. A copy of the bench whose model counts one
tick too many fails with ``DUE TIME cycle 286 session 17``. A copy that
forgets that a requested session waits fails with ``IN WHEEL cycle 280
session 12``.

What this run does not cover
----------------------------

- Only WHEEL_SLOTS = 32 was run, not 64 or 128.
- ``scan_en`` stays at 0, so scan shift is not covered. The two wheels'
  clock gates open for different registers in that mode.
- The inputs come from the bench's own model of the slice, not from the slice
  RTL. Stimulus that the slice never presents was not run. That includes a
  second insertion of a waiting session, a take of a session that is not due,
  an insertion during init, a reset without init and a reset during init.
  The two wheels can differ there, because release 1.1 could hold a session
  in two rows.
- The dense tick phases are faster than the top can make them. In the
  sparse phases, 95% of the gaps between ticks are 16 to 80 cycles, so long
  stretches at the reset tick period of 900 cycles were not run.
- No netlist was simulated, and no equivalence check was run between the
  two wheels.
- Two seeds were run.

The bench ends with exit status 0 whether it passes or fails. The make
targets judge it by its last line.

The run was first made on commit b75fb64, whose wheel differs from the
frozen one only in how ``in_wheel_q`` takes a request (design review, case
W-9). Both passed with the counts above, as that change gives the same
value in two states. The run also brought up two points for the documents:
with rate 0 and ``need`` of 0 both wheels insert at the horizon, and the
due bitmap holds during the init rather than clearing. The slice
micro-architecture (section Timing wheel) now says both (design review,
cases W-4 and W-7).
