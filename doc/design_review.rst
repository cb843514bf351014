Design review
=============

The plan of Liger-AMBR went through one design review before design work,
by reading. It worked concrete cases through the plan and gave each fault a
case that fails. The plan was then fixed. A second review of the fixed plan
found six more cases. This table keeps every finding, the fix in the design, and the
bench run or flow run that covers it.

Severity is high when the fault loses or corrupts descriptors, stops the
block, breaks the AMBR bound or misses a target, and medium when the block
keeps running with a wrong share or a late change that cannot be made in
place.

The status of a bench run is that on the RTL and benches of commit 76e387b
(run record Mutant runs of the benches).
A flow run names its run record in ``runs/``. "Passed" means that every
named run passed, and "planned" that the run has not been made yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 29 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Two operations of one session, two cycles apart, both read the level
       from the SRAM before the first has written it back. The first charge
       is lost, or the refill is counted twice. A rate write is overwritten
       by a write-back in flight.
     - high
     - Every stage from the read to the completed write-back forwards the
       session word, matched on session, and a forwarded operation takes its
       refill from the forwarded tick. Configuration goes through the same
       pipeline. The forwarding select is inside the one-cycle loop.
     - slice bench, run test=bucket (sequences A-A, A-B-A and A-B-C-A across
       a tick, with a rate write between them)
     - passed
   * - DR-2
     - One enqueue and one dequeue every 4 cycles, each reading and writing
       the session word, use all 4 port cycles of the session SRAM. With all
       traffic on bearer 0, one bearer bank needs 5 to 6 accesses in 4
       cycles.
     - high
     - Backlog map in registers, no session write for a queued enqueue, the
       scheduler holds the session word through a service, bearer words read
       and written only when needed, bearer bank chosen by
       ``session[0] ^ bearer[0]``. The slice micro-architecture carries the
       access table.
     - slice bench, run test=workload, all traffic on bearer 0, at least 250
       enqueues and 250 dequeues per 1,000 cycles
     - passed (282 enqueues and 268 dequeues per 1,000 cycles)
   * - DR-3
     - A scheduler that serves one session at a time takes 8 to 11 cycles
       per session when each service dequeues one packet, which misses one
       dequeue every 4 cycles.
     - high
     - Pipelined scheduler with a working set of 4 sessions, which issues
       a session's next dequeue while its last one is still in the pipeline.
       The slice micro-architecture carries the cycle table.
     - slice bench, run test=workload with one packet per service
     - passed
   * - DR-4
     - An enqueue and the scheduler both hold a copy of one bearer word. The
       scheduler's write-back overwrites the enqueue's new tail and count,
       and the entry leaks from the free list. A quantum or select write in
       service is lost in the same way.
     - high
     - One ordered path per slice for enqueue updates, scheduler loads and
       write-backs and configuration writes, with session-matched
       forwarding. See also S-1.
     - slice bench, run test=race (enqueue in the cycle of release and during
       service, quantum and select writes under traffic). Every run ends
       with the conservation check and 512 free entries.
     - passed
   * - DR-5
     - A 4:1 round-robin over columns with slices 0, 4 and 1 backlogged gives
       shares of 1/4, 1/4 and 1/2.
     - medium
     - Each column reports how many of its slices hold data, and the east
       merge grants a column once per backlogged slice in it.
     - top bench, run test=fairness with 3 and with 5 slices backlogged,
       shares equal within one descriptor per round
     - passed
   * - DR-6
     - An AXI write to a slice in the first cycle after reset is cleared by
       the slice's init or dropped by a slice in reset, and its response
       does not come.
     - high
     - A slice holds a request during init and answers every request once.
       The top holds each request until the answer. STATUS shows each
       slice's init.
     - slice bench, run test=init, and top bench, run test=init (write and
       read-back in the first cycle after reset and during init)
     - passed
   * - DR-7
     - A session charged to -16,383 bytes idles exactly 256 ticks. Its
       elapsed time reads 0, and its next packet is held. Long egress
       back-pressure does the same.
     - medium
     - A refresh walker runs one operation on every session every 128 ticks
       (specification, section Timing wheel).
     - slice bench, run test=idle (idle for 256 ticks and long egress
       back-pressure, then one packet, which passes)
     - passed
   * - DR-8
     - Quantum 0 after init dequeues nothing, so the store fills and
       head-of-line blocking stops every context. Quantum 64 against
       16,383-byte packets needs 256 rounds per packet. Rate 0 leaves the
       wheel slot undefined.
     - high
     - Effective quantum of at least 16,638 bytes, so every visit dequeues a
       packet. Rate 0 holds the session at the horizon and sets a status
       bit. The specification states that a held session stalls ingress
       once the store is full.
     - slice bench, run test=limits (unconfigured session, quantum 0 and 64
       with 16,383-byte packets, rate 0, store full), and top bench, run
       test=hol,rewrite (ingress stalls behind a full slice)
     - passed
   * - DR-9
     - 64 wheel slots give about 8,300 scan registers and 32,000 cells per
       slice, which the first outline held at 69% instead of 54%.
     - high
     - WHEEL_SLOTS is set from trial synthesis within 32 to 128, and the
       slice outline and die follow from 54% of the measured area. No legal
       slot count reaches 24,000 cells, so the wheel has 32 slots and the
       slice 32,327 cells, 35% above the plan.
     - trial synthesis at 32, 48 and 64 slots (run record Trial synthesis
       and the wheel size), and the floorplan check of utilization (run
       record Slice placement 1, 53.9% at the start)
     - passed
   * - DR-10
     - Read against the clock port, a pass-through bit and a slice output
       each have too little of the cycle left for clock insertion and wire.
     - high
     - Port budgets count from the mean clock arrival at each level's
       registers. The top's tree delivers each slice's clock pin early by
       the slice's insertion and keeps its port registers within 5% of the
       period of the mean.
       The top's budget repair holds the top's part of every slice port
       path to 65% of the cycle on the routed top.
     - flat timing across both levels at SS and FF, the port budget
       measurement, and the sign-off clocks check at the top (run record
       Release 2; methods in Top budget repair 1 and Flat timing across the
       levels)
     - closed: the clocks check passes, flat timing passes at SS and FF in
       both modes (hold +6.0 ps at FF), and no slice port path gives the top
       more than its 65% at SS or FF (worst 700.5 ps of 722.1 ps in Release
       2, from 763.0 ps before the budget repair)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 29 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S-1
     - A session in service keeps receiving one descriptor every 4 cycles on
       one bearer, so an enqueue of that session is always in flight. A
       scheduler write-back that waits for it hangs the ordered path, and
       one that lets enqueues pass starves until the store is full.
     - high
     - While a session is in the working set, its enqueues update the
       scheduler's copy of the bearer word. The write-back takes its turn
       without waiting, and later enqueues forward from it.
     - slice bench, run test=race (enqueues to a session in service)
     - passed
   * - S-2
     - The scheduler holds a session's word while a packet on an empty
       bearer of that session passes and writes the SRAM. The scheduler's
       write-back then overwrites that charge. A refresh is lost in the same
       way.
     - high
     - While the scheduler holds a session, its held copy is the only
       current one. Passing, refresh and configuration operations read and
       update it, and the final write-back stores it.
     - slice bench, run test=held (pass on another bearer while the session
       is served, level read back)
     - passed
   * - S-3
     - Two bearers of a slow session are backlogged, and each service
       dequeues one packet before the level turns negative. Every service
       starts again at bearer 0, so bearer 1 starves.
     - medium
     - Each session keeps its current bearer in registers, and each bearer
       word keeps a visit-open bit, so the next service resumes the open
       visit without a new quantum.
     - slice bench, run test=drr, with the model's share check
     - passed
   * - S-4
     - A passing packet does not read its bearer word, so the late change has
       no overhead select ahead of the loop for it.
     - medium
     - Every ingress operation reads its session and bearer words in the
       same cycle and carries the bearer word to the stage ahead of the
       loop. The access table counts this read.
     - slice bench, run test=overhead (selects and overhead words kept under
       passing traffic) and run test=workload at the sustained rate with the
       read in place
     - passed
   * - S-5
     - A rate or burst write is undone by the next packet of that session,
       which read the old word and writes back the old rate.
     - high
     - The whole session word is forwarded from every stage up to the
       completed write-back, and refill and cap use the forwarded rate and
       burst.
     - slice bench, run test=bucket (a stream of one session carries a rate
       write through)
     - passed
   * - S-6
     - A one-cycle ``rst_n`` is missed by the ``axi_clk`` registers, so an
       open read hangs. A slice that leaves reset after the top returns an
       old credit, and the top counts 9 credits for 8 places.
     - high
     - The top stretches every reset to 16 cycles after ``rst_n`` rises and
       resets its own logic and the slices from the same register stage, so
       they leave reset in the same cycle. Every ready output stays low until
       the stretch ends.
     - top bench, run test=reset (one-cycle reset in mid-traffic, then an
       access in the first cycle after it)
     - passed

Encapsulation overhead
----------------------

The late change makes the bucket and the deficit charge ``length +
OVERHEAD[select]``, and it changes the architecture, so its plan went
through the same review. Each case below was worked through the frozen
slice's pipeline and the plan of the change, cycle by cycle. The change is
the patch in ``eco/`` (run record ECO of the encapsulation overhead, RTL and
benches). Its runs are the benches of the patched copy, ``make eco-bench``.
Severity "none" marks a case that was worked through and found no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 29 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E-1
     - An OVERHEAD write lands while packets of a bearer with that select
       are in the pipeline. OVERHEAD is a register of the configuration
       unit, not an operation of the pipeline. The charge is formed once,
       at the read stage, and the bucket's charge and the deficit's test
       and charge in the loop stage read the same registered value. A
       packet is therefore charged with the old or the new overhead, whole,
       and one presented after the write response with the new one.
     - none
     - The interface specification states the outcome (section
       Encapsulation overhead (ECO database)).
     - patched slice bench, run test=overhead: a write at 12 offsets from a
       passing packet (9 took the old overhead, 3 the new, each level one
       of the two); writes under traffic to a session in service
     - passed
   * - E-2
     - The largest length with the largest overhead: 16,383 + 255 =
       16,638 bytes. The 15-bit charge holds up to 32,767, the 21-bit level
       goes down to -16,638 from a level of 0, and the 17-bit deficit stays
       below 65,535 + 16,638 = 82,173. The effective quantum of 16,638 bytes
       equals the largest charge, so a new visit always dequeues.
     - none
     - None needed. The 8-bit OVERHEAD field sets the largest overhead.
     - run test=overhead: a 16,383-byte packet with overhead 255 takes the
       level from 16,000 to -638; a bearer at the quantum floor dequeues
       one such packet a visit, and one with quantum 33,100 one charge
       where two lengths would fit
     - passed
   * - E-3
     - A select write on a backlogged bearer. The queued packets were not
       charged at enqueue. Each is charged at its dequeue with the select
       of that time, in the bucket and the deficit alike.
     - none
     - The specification of the patched copy states it (section
       Encapsulation overhead).
     - run test=overhead: 10 queued packets, select 0 to 3 while the
       session waits, drained and charged with overhead 255, level exact
     - passed
   * - E-4
     - A select write at the loop stage and an operation of the same bearer
       at the read stage in the next cycle. The read stage takes the bearer
       word from the SRAM or an older copy, and the newer word only at the
       loop stage through the near forward. An adder that reads the select
       from the read stage's word charges the later operation with the old
       select, against the pipeline's order.
     - medium
     - The bearer unit forwards the select of the operation one stage
       ahead to the read stage, as it forwards the bearer word a stage
       later.
     - no run tells the two outcomes apart at the ports: the interface
       lets a descriptor presented before the write response take either
       select
     - fixed in the patch, not separately tested
   * - E-5
     - A session held by the scheduler: its bearer word, with the select,
       is the working set's copy. A select write to the held bearer writes
       that copy (case S-1), a dequeue's read stage takes it, and the final
       write-back stores it, so no write is lost and the next dequeue uses
       it.
     - none
     - None needed.
     - run test=overhead: 6 select and 6 overhead writes in a stream to
       session 95, at least one read found it in service, select read back
       after the service
     - passed
   * - E-6
     - Timing. The plan keeps slack in the stage ahead of the loop, but the
       slice's worst setup path ends in that stage, at the refill register
       (+49.7 ps at SS, run Slice sign-off 2). The select reaches the read
       stage at 961 ps and the length at 664 ps. The read stage's
       burst-less-charge subtraction ends at 1,168 ps (+93.4 ps). An adder
       after the select, in series with that subtraction, would end about
       430 ps after the required time of 1,262 ps, by an estimate of 50 ps
       for the select's multiplexer, 200 ps for the adder and the 480 ps
       that the subtraction takes now.
     - high
     - The four sums ``length + OVERHEAD[k]`` start from the early length,
       and the select only picks one. The burst-less-charge subtraction
       moves beside the loop, from the registered burst and charge, beside
       the loop's own sum and compare.
     - the ECO's sign-off timing at SS, on the ECO layout
     - open until the ECO layout is timed; figures from
       ``eco/preloop_timing.tcl`` on the frozen layout

The top's floorplan and grid, release 1.1
-----------------------------------------

Release 1.1 changes the top's layout only: the answer registers' anchors,
the pitch of the top's M5 straps, the M7 straps at the slices' clock pins
and supply pins, and the repair steps, so that detailed routing starts from
no overflow and the top's own drop meets its 2% share. The slices, their
views and the ECO slice stay as released, and so do the top's outline and
pins. The plan was reviewed by reading, with the requirements, the plan and
the reports of run record Release 2. The drop figures of T-1 come from the
reviewer's own solve of sign-off's current files, not from a sign-off run.
A status names the layout of run record Top route 6 or Top route 7, on
which partial sign-off runs and the measurements were made. Top route 7
adds the egress anchors on diagonals, a second whole global route after the
repair on global routes, and a 90 ps setup margin in that repair; its
detailed routing starts from no overflow. Release 1.1's run, run record
Release 3, built the layout of Top route 7 from a clean checkout and signed
off its frozen top (SIGNOFF PASS under the release bars); T-6 stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 29 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T-1
     - The plan strengthens the grid from the bumps down to M7, but the
       top's drop is not there. Sign-off draws each slice's current at the
       centre of every M6 supply pin; for ``u_slice2`` VDD (15.69 mV) the
       nearest M7 straps cross the pins 6.05 and 4.75 um from that centre,
       so the M6 pins and the V6 cuts take 10.6 to 12.8 mV, and the path
       from the bumps to M7 only 2.9 to 5.1 mV. V7 and V8 already fill their
       overlaps, and a wider M7 strap does not shorten the M6 path.
     - high
     - Feed each slice's M6 pins from M7 straps as near its centre as the
       pass-through tracks allow, and measure the result.
     - sign-off's ir check of the top and ``make measure-ir`` (run records
       Top grid 1, Top route 6)
     - fixed: a 0.288 um partner strap of the other net beside each M7 strap
       takes the top's own drop to 1.70% on VDD and 1.61% on VSS
   * - T-2
     - No check holds a level to its share: sign-off limits the top alone
       to 3%, and the sum of both levels is checked against 3%, so release
       1.0 passes both at 2.24% for the top.
     - medium
     - ``scripts/measure_ir.py`` checks the top's worst drop against 2% and
       the slice's against 1% on each rail.
     - ``make measure-ir``; on release 1.0 it fails (15.69 mV on VDD, 15.12
       mV on VSS, against 14 mV)
     - fixed
   * - T-3
     - The M7 strap at x 68.04 um, beside the clock pin of ``u_slice0`` and
       ``u_slice4``, is the nearest VSS feed of those slices (1.72 to 1.83
       mA of each pin's 2.70 to 2.83 mA). Shifting it east adds 0.3 to 0.45
       mV to ``u_slice4`` VSS, the worst VSS rail, and cutting it over the
       slice sends that current 8 to 13.6 um further along M6.
     - medium
     - Cut the strap only over the spine and the slice's edge, north of
       the outermost M6 pin (y 142.6 um in ``u_slice4``), so that no V6
       crossing is lost. Column 3's clock pin at x 397.164 um meets the
       VDD strap at 397.168 um in the same way.
     - the top's global-route congestion report at the four clock pins
       (run record Top route 5)
     - fixed otherwise: the strap stays, and the last clock leaf into
       ``u_slice0`` and ``u_slice4`` drops the tree's double spacing, which
       clears the track
   * - T-4
     - ``floorplan/top_floorplan.py`` places the pass-through pins clear of
       each M7 strap as if a strap began at its offset, while the grid
       centres it there. Twelve pass-through pins lie under a strap (for
       example ``pb_in[73]`` at 67.792 um under 67.768 to 68.312 um), which
       the router jogs on M6 at both die edges, and 23 more are within 0.2
       um of one.
     - medium
     - Pins stay where they are, since integration has them. A strap that
       the change moves or adds is checked against every pass-through track
       from its centreline.
     - the floorplan generator places each partner strap 0.072 um from the
       pass-through wires by construction (run record Top grid 1)
     - fixed for the partner straps; the 12 pins under the wide straps stay,
       since integration has them
   * - T-5
     - The plan estimated the cost of halving the M5 straps at 0.5 mV on
       the rails and left out the spine's single M5 strap and its V5 cuts;
       Top route 4 measured the top's own cells 2.6 and 2.1 mV worse.
     - low
     - The measured figures replace the estimate; the top's own cells stay
       far within the share (1.44% at worst).
     - sign-off's ir check of the top (run record Top route 6)
     - measured; see run record Top route 6
   * - T-6
     - The ECO top needs no change at the top, so rebuilding it on a new
       frozen top gives a DEF equal to its start again, which sign-off
       refuses as "the final layout itself".
     - high
     - None in the design: the refusal stays the pending ``tool:`` row, and
       ``make check-eco-top-frozen`` stands in.
     - ``signoff run signoff/ambr_top_eco.toml --only frozen``
     - open (tool)
   * - T-7
     - The plan says that hold is repaired on extracted routes only, but the
       tree's step repairs hold too (772 buffers), and after routing 1,738
       buffers went in for 33 ends under the 3 ps margin in Top route 4.
     - medium
     - Count the hold buffers of every step by endpoint class and by the
       corner that asked for them, and trace each padding to its cause.
     - the top's stage logs and ``scripts/hold_table.py`` (run records Top
       route 5, Top route 6)
     - fixed: hold is out of timing during the setup repair on global
       routes, and the routed repair mends missing ends alone; 2,022 hold
       buffers fall below 1,000
   * - T-8
     - Moving each answer register west puts it over the slices'
       ``cfg_req_wdata`` pins and next to their clock pin (column 0: 55.78
       to 68.37 um); in Top route 4 the worst top side of a slice port path
       rose from 705.6 to 709.1 ps of 722.1 ps.
     - low
     - Keep the anchors about 2 um from the clock pins and watch the
       ``cfg_req`` margin.
     - ``make measure-budget`` at SS and FF
     - anchors 2 um clear of the clock pins; budgets pass (run records Top
       route 6 and Top route 7, worst top side 674.6 ps)
   * - T-9
     - The plan quotes release 1.0's margins, while its trial already cost
       24.7 ps of setup, 16 ps of shift hold at SS and 14 ps of slice
       register offset.
     - low
     - Compare the change with release 1.0 and with its trial, and write
       down every margin that falls.
     - sign-off slack and clocks, ``make measure-clock``
     - the margins that fell are listed in run records Top route 6 and Top
       route 7

The wheel stored by session, release 2.0
----------------------------------------

Release 2.0 stores the timing wheel's rows as a row number and a waiting
bit per session in place of a 128-bit bitmap per row, with the function
unchanged (slice micro-architecture, section Timing wheel). The plan of
that storage was reviewed against the requirements by reading the slice's
RTL and working each case cycle by cycle. The review also ran the locked
slice bench on the new RTL, the same bench in four states, and a lockstep
comparison of two whole slices, one with each wheel, driven by the same
random port stimulus (36.8 million cycles at 32, 33, 64, 100 and 128
slots, with no difference). That comparison's harness is not part of the
repository. The repository's own comparison of the two wheels is run record
Wheel comparison 1. A status names the RTL of commit 3538759 unless it
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 29 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W-1
     - An insertion in a tick cycle into the falling row (delay 1), into
       the current row (delay 31) and into another row. The falling row
       goes straight to due, the current row falls on the 31st tick.
     - none
     - none
     - ``+test=wheel``, ``make wheel-compare``
     - passes; 3,259 insertions met the tick emptying their row
   * - W-2
     - A take while another session falls due, and a take in an insertion
       cycle. The take reads the registered due bitmap, so a session that
       falls at cycle t is taken at t + 1 at the earliest.
     - none
     - none
     - ``+test=workload``, ``+test=dense``, ``make wheel-compare``
     - passes
   * - W-3
     - Several sessions fall due on one tick. The take order depends only
       on the due bitmap, which is equal bit for bit.
     - none
     - none
     - ``+test=wheel``, ``make wheel-compare``
     - passes
   * - W-4
     - Rate 0, and rate 0 with a need of 0: the divider saturates, and the
       session goes to the horizon, not straight to due. The slice
       micro-architecture said that a need of 0 always goes to due.
     - low
     - The document now says that a need of 0 goes to due only at a rate
       above 0. The RTL is unchanged.
     - ``+test=limits``, ``make wheel-compare`` (44,624 rate-zero
       insertions)
     - fixed in the document
   * - W-5
     - Can an insertion meet a session that is already in the divider, a
       row or due? An enqueue is gated by ``in_wheel_q``, which covers all
       three until the take; a load or an eviction comes from the working
       set member that holds the session, which it got by a take. No path
       exists. The plan's sentence "joins the wheel only when it is in
       neither the wheel nor service" does not fit a load or an eviction,
       which insert the session in the cycle that it leaves service.
     - low
     - The document and the RTL comment say what the RTL checks.
     - ``+test=held``, ``+test=drr``, ``+test=race``, ``make
       wheel-compare`` (membership model)
     - fixed in the document
   * - W-6
     - A configuration write of the rate while the session waits. The
       wheel reads the session word only at an insertion, so neither
       storage moves the session.
     - none
     - none
     - ``+test=wheel``
     - passes
   * - W-7
     - A reset in mid-traffic, then the init. The waiting bits clear on
       the reset and stay clear during the init, the row numbers keep stale
       values under a clear waiting bit, and the due bitmap resets and
       holds during the init. The plan said that the due bitmap clears
       during the init.
     - low
     - The document says that the due bitmap resets and holds.
     - ``+test=init``, ``make wheel-compare`` (41 resets)
     - fixed in the document
   * - W-8
     - Clock gating and scan. A row number loads exactly when its waiting
       bit is set, and its gate's enable comes from registers. With
       ``scan_en`` high every gate opens, so shift reaches every row
       number. With ``scan_en`` high in the functional mode the two
       storages differ, which the interface does not allow.
     - none
     - none
     - scan flush of both levels (``make measure``)
     - passes: 4 chains and 4,339 flops in the slice, 16 chains and
       38,996 flops through both levels (run record Release 2.0 pass 1)
   * - W-9
     - Four states: after the power-up reset the session of an invalid
       operation is unknown, and ``in_wheel_q`` took a shift of 0 by that
       session, which leaves all 128 bits unknown. With the new storage a
       session inserted while its bit is unknown keeps an unknown waiting
       bit and is never taken, so 11 of the 12 slice runs fail in four
       states (``+test=bucket``: session 0 still holds 1 descriptor at
       cycle 13,896). Release 1.1 has the same shift, and its row gate
       loaded a definite 1. Two states and silicon are not affected.
     - medium
     - Shift only under a request, which gives the same value in two
       states. The four-state runs now include ``+test=bucket``.
     - ``make fourstate`` (slice ``bucket``), ``make wheel-compare``
     - fixed; fails on commit b75fb64, passes on commit 3538759
   * - W-10
     - Slot counts other than 32: the width of the row numbers and the
       wrap of both pointers.
     - none
     - none
     - the review's lockstep comparison at 33, 64, 100 and 128 slots
     - no difference; not in the repository's runs
   * - W-11
     - The specification listed the wheel slots among the gated registers,
       and the init was said to clear the wheel's rows.
     - low
     - The documents name the row numbers and the waiting bits.
     - none
     - fixed in the documents
