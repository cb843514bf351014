Wheel write 1: the benches on a SESSION_CONFIG write to a waiting session
=========================================================================

Commit 8181f9b changed the timing wheel: a SESSION_CONFIG write at a
slice's write stage takes a session that waits in a row into the due
bitmap, and marks a session that is in the divider to go there when it
leaves it; its next load inserts it again with the rate of that time (slice
micro-architecture, section Timing wheel). Before it, the session kept the
row of its old rate, and a raised rate took effect only when that row fell,
up to 30 ticks later. This record gives the bench changes that follow the
new rule, the test that fails on the old wheel, and their runs. Every run
below is on the RTL of commit 8181f9b with the benches of commit d84eabe
(the two branches of bench work merged) unless it says otherwise.

Bench changes
-------------

- Reference model (``tb/ambr_ref_pkg.sv``, commit 824f4ce): a write to a
  session that waits in a row or in the divider makes it due at the write;
  its load passes it or inserts it again with the new rate, and the
  release-timing checks apply from that due tick instead of being lifted.
- Slice bench, run wheel (commit ab1d1e2): the rotation run's sentinel waits
  at the horizon with rate 0 instead of with a rate raised after its
  insertion, which the new wheel serves within a few ticks. SLICE_STATUS[16]
  must be set in exactly the steps that hold one of its horizons; a rate
  written at the end takes it out of its row, and it must leave within a
  tick of the tick at which its refill covers the need.
- Slice bench, run drr (commit 4cbbebf): the cadence rounds wait 24 cycles
  after the last rate write before the first tick. The writes take each
  session out of its row, and without the wait the first tick fell between
  the re-insertions, so the held session fell due a tick after the
  sessions ahead and was served from working-set entry 0 in every round
  (a trace of the takes showed it). With the wait it is served from entries
  0, 1, 2 and 3 in turn, as the round intends.
- Top bench, test rewrite (commit 9a7eb4a), in run ``+test=hol,rewrite``
  (a run may hold several tests, each after a reset of its own; the twelve
  runs that sign-off allows are all taken). TICK_PERIOD 900, ``out_ready``
  high. A session at rate 1 or 0 and burst 0 passes 16,000 bytes and queues
  100 bytes, so it is inserted at the 31-tick horizon; a write of rate
  4,095 about 20 cycles after the next tick must release the queued
  descriptor within a tick of the tick at which the new rate's refill
  covers the need. Timed writes reach the slice's write stage 1 to 6
  cycles after the queued enqueue's (1 to 4 with the session in the
  divider, 5 and 6 in a row), after rate 0 and after rate 1, and the bench
  asserts that each offset was hit; three rounds of four random contexts,
  rates, needs and write ticks follow. The rate-zero bit must be set for
  the rate-0 cases (SLICE_STATUS and STATUS) and clear after a marked
  insertion.
- Both benches hold the design's assertions off until their first reset
  has acted (commit d239214): with random register starts the FIFOs' and
  the ingress's assertions fired at the first clock edge, before the
  registered reset was reached, on 60 of 120 top runs with seeds 1 to 10,
  also on the bench of commit 8181f9b. The slice's run dense drains for as
  long as its backlog needs at its sessions' rates; its fixed drain of 800
  ticks was too short with seeds 6 and 9, also on the wheel of 8181f9b^.

Runs
----

==================================================  ==========================================
Run                                                 Result
==================================================  ==========================================
slice bench, 12 runs, seeds 1 to 10, random         120 of 120 pass
register starts (``+verilator+rand+reset+2``)
top bench, 12 runs, seeds 1 to 10, random register  120 of 120 pass
starts
top bench on the RTL, sign-off's seed               12 of 12 pass, 22.3 s of simulation (limit 40)
``make eco-bench-slice eco-bench-top``              12 and 12 runs pass (the late change's
                                                    patches apply unchanged)
run ``+test=hol,rewrite`` with the wheel of         BENCH FAIL, 68 errors: the rate-zero bit
commit 8181f9b^                                     stays set after the timed writes and each
                                                    queued descriptor leaves 29 to 31 ticks after
                                                    its write
slice run wheel with the wheel of 8181f9b^          fails: the sentinel leaves 29 ticks after the
                                                    write, at its next horizon
slice draw of mutants (``--only mutants``), after   26 of 30, 19 of 20 in control logic; before
run drr's change                                    it 25 of 30 (survivor 2, entry 1's
                                                    eligibility, passed run drr)
==================================================  ==========================================

The descriptor times on the old wheel are those of the bench's own report
in a build outside the repository; the error count is that of a build of
commit d84eabe's bench with ``rtl/slice/slc_wheel.sv`` of commit 8181f9b^.

Open
----

- In the top's draw on the benches of commit d239214 (before the merge), a
  control survivor lies in the new logic, drawn in slice 0: the divider's
  last stage compared with the write, stuck at 0 (``final_rewritten``), so a
  write that reaches the write stage in the cycle that the session leaves
  the divider. Test rewrite hits each offset with a few contexts, not in
  every slice; the survival shows that no write reached slice 0 at that
  offset with an observable effect.
