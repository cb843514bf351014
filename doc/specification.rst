Liger-AMBR specification
========================

Liger-AMBR is the downlink session AMBR shaper of a mobile user-plane gateway
chip. A gateway carries four of these blocks, one per 400G downlink pipeline.
The block holds the downlink packets of a session that has exceeded its
aggregate maximum bit rate, instead of dropping them, and releases them as
the session's tokens refill. It has 1,024 shaping contexts, which the session
table assigns only while a session is being shaped.

The block is built in ASAP7 for a 900 MHz core clock, as one top level
``ambr_top`` and eight identical hardened slices ``ambr_slice``. The top
hashes each descriptor to a slice, merges the slices' released descriptors
round-robin onto one egress, hosts a 32-bit AXI4-Lite slave at half the core
rate and carries a 576-bit packet-buffer write bus through two register
stages. Each slice shapes 128 sessions of up to four bearers each.

The ports, the register map and the internal protocols between the top and
the slices are given in the interface specification. The micro-architecture
of the two levels is given in the top-level micro-architecture and the slice
micro-architecture. The floorplan is derived in the floorplan document.

Sizes
-----

=========================== ======================= ======================================
Quantity                    Value                   Source or derivation
=========================== ======================= ======================================
contexts                    1,024                   requirements
slices                      8                       requirements
sessions per slice          128                     1,024 / 8
bearers per session         4                       requirements
descriptor entries          512 per slice           four 128-row register files
descriptor rate             1 per cycle             900 M per second at 900 MHz
slice rate                  1 enqueue and 1         requirements
                            dequeue per 4 cycles
slice capacity, aggregate   2 per cycle             8 slices at 1 per 4 cycles each
cells per slice             20,910                  synthesis of the wheel stored by
                                                    session, 32 wheel slots (24,000
                                                    planned; run record Synthesis 2)
cells of the top's logic    13,388                  synthesis at commit 9d801de
                                                    (15,000 planned)
=========================== ======================= ======================================

A 400 Gb/s pipeline carries at most 595 M packets per second, with 64-byte
frames and 20 bytes of preamble and gap. One descriptor per cycle at 900 MHz
leaves a margin of 51% over that rate. The slices together can take twice
the aggregate rate, so an uneven spread of contexts over the slices can load
one slice up to twice its even share before it limits the block.

Descriptor and hash
-------------------

A descriptor is ``{context[9:0], bearer[1:0], handle[19:0], length[13:0]}``,
46 bits, with the length in bytes (0 to 16,383). The handle is carried
unchanged and is not read.

The top sends a descriptor to slice ``context[2:0] ^ context[5:3] ^
context[8:6]``, and the slice uses ``context[9:3]`` as its local session.
The map is a bijection, because for a fixed ``context[9:3]`` the XOR with
``context[5:3] ^ context[8:6]`` is a permutation of ``context[2:0]``. Each
slice therefore owns 128 contexts. Contexts that differ only in
their low three bits go to eight different slices, which spreads a session
table that assigns contexts in order.

Data flow
---------

At the top, a descriptor passes the ingress skid, the hash and the
distribution register, which drives one 46-bit bus along the spine with one
valid bit per slice. The top sends a descriptor only while it holds a credit
for the slice's input FIFO.

In the slice, the descriptor leaves the input FIFO and starts a bucket
operation on its session. The session word is read from the session SRAM,
the refill is computed in the stage ahead of the loop, and the one-cycle
loop caps the level, applies the charge and takes the pass decision. A
descriptor that passes goes to the slice's egress FIFO. A descriptor that is
queued is written into the descriptor store and linked to the tail of its
bearer queue, and its session joins the timing wheel if it is in neither the
wheel nor service.

When a session falls due, the deficit round-robin scheduler takes it into its
working set, dequeues packets from its backlogged bearers and charges each to
the bucket. The dequeued descriptors go to the slice's egress FIFO. The slice
sends descriptors to the top only while it holds an egress credit.

At the top, each column merges its two slices round-robin into a register in
the spine. The east strip merges the four columns so that every backlogged
slice gets one slot per round, and an output skid drives ``out_*``.

The top-level micro-architecture and the slice micro-architecture give the
stages and their cycles.

Bucket arithmetic
-----------------

Each session has one 64-bit word in the session SRAM.

======= ================= ======= ================================= ======================
Bits    Field             Width   Unit and range                    Set by
======= ================= ======= ================================= ======================
20:0    level             21      bytes, -1,048,576 to 1,048,575    bucket operations
40:21   burst             20      bytes, 0 to 1,048,575             SESSION_CONFIG
52:41   rate              12      bytes per tick, 0 to 4,095        SESSION_CONFIG
60:53   last update tick  8       ticks, modulo 256                 bucket operations
63:61   reserved          3       written as 0
======= ================= ======= ================================= ======================

After init every field is 0.

Time is counted in ticks. The top issues one tick every TICK_PERIOD core
cycles (16 to 65,535, reset value 900), and every slice counts ticks in an
8-bit counter ``now``. You choose TICK_PERIOD to trade the range of rates
against their resolution:

============ ========= ================ =================== ================
TICK_PERIOD  Tick      Rate resolution  Highest rate        Refresh interval
============ ========= ================ =================== ================
16           17.8 ns   450 Mb/s         1.84 Tb/s           2.28 us
90           100 ns    80 Mb/s          328 Gb/s            12.8 us
900          1.00 us   8 Mb/s           32.8 Gb/s           128 us
9,000        10.0 us   0.8 Mb/s         3.28 Gb/s           1.28 ms
============ ========= ================ =================== ================

One bucket operation on a session at tick ``now`` does the following:

#. ``elapsed = (now - last) mod 256``.
#. ``refill = elapsed * rate``. Its largest value is 255 x 4,095 =
   1,044,225 bytes, which fits in 20 bits.
#. ``capped = min(level + refill, burst)``. The sum needs 22 bits signed,
   because its largest value is 1,048,575 + 1,044,225 = 2,092,800. A level
   above a newly lowered burst is capped in the same way.
#. A descriptor passes when ``capped >= 0`` and its bearer queue, counting
   enqueues in flight, is empty. A passing descriptor writes
   ``level = capped - charge`` and ``last = now``.
#. A descriptor that does not pass is queued. Its operation does not write
   the session word, which saves a port cycle of the session SRAM.

The charge is the descriptor's length. After the late change it is the
length plus the overhead selected by the bearer (section The late change).

A passing descriptor can take the level below 0 by at most one charge. This
debt is at most 16,383 bytes, or 16,638 bytes after the late change, and it
is repaid by the refill before the session passes again. The 21-bit level
holds the full burst range and this debt.

A scheduler dequeue is also a bucket operation. It charges the packet in the
same way and writes the level and ``last``. A refresh operation (section
Timing wheel) writes ``capped`` and ``last`` and charges nothing.

With rate 0 the refill is 0. A session that needs tokens and has rate 0 is
inserted at the wheel's horizon and sets a sticky rate-zero bit of its slice
(interface specification, sections Global registers and Slice registers). It
is released and inserted again at every horizon until you write a rate.

Every operation of a session is ordered. Each stage from the SRAM read to the
completed write-back forwards the whole session word, matched on session, so
the next operation of the same session in the next cycle sees the result.
Configuration reads and writes of a session go through the same pipeline.
A write of rate and burst keeps the level and ``last`` and applies from the
next operation. While the scheduler holds a session, its held copy is the
only current one, and passing, refresh and configuration operations read and
update that copy.

AMBR conformance
----------------

For any run of bucket operations of one session, from one at tick t1 to one
at tick t2, with rate R and burst B, the bytes charged are at most
B + R (t2 - t1) + 16,383. The first operation's capped level is at most B,
the refill between t1 and t2 adds at most R (t2 - t1), every charge is taken
at a level of at least 0, and the last charge leaves the level no lower than
-16,383.

The reference model checks this bound at the port where it sees the
releases, where the charge itself cannot be seen. For every session, and for
any two of its descriptors released at ticks t1 <= t2, the bytes of that
session released from the first through the second must be at most

   B + R (t2 - t1 + E) + L

where L is the length of the second descriptor, and R and B are the highest
rate and burst written to the session since reset. The tick of a release is
the port's tick count when the descriptor leaves the port, which is TICKS at
the top. E is the largest number of ticks between a descriptor's charge and
its release, so the first descriptor of the window was charged at tick
t1 - E or later.

E follows from two figures. D is the longest time, in cycles, from the read
stage, where the slice takes ``now`` for the refill, to the transfer at the
port while the port's ready or credits are given at once. T is the number of
cycles by which ``now`` counts a tick after the port's tick count. A
descriptor that waits D cycles sees at most

   E = ceil((D + T) / TICK_PERIOD)

ticks.

* At the slice's ``out_data``, D = 2 + 3 + 1 = 6 cycles: the loop and write
  stages, at most 3 descriptors ahead in the egress FIFO at one per cycle,
  and the output register. The slice registers its ``tick`` port, so T = 1.
* At the top's ``out_data``, D = L + N (F + G + K) = 5 + 8 x (3 + 4 + 3) =
  85 cycles, and T = 2, because the tick reaches the slices through one
  register per slice and the slice's own port register after TICKS has
  counted it. Each descriptor ahead of this one costs at most one round of
  the east merge.

===== ======= ===============================================================
Term  Value   Source
===== ======= ===============================================================
L     5       read, loop and write stages, the slice's output register, the
              column register and the output skid, without contention
              (top-level micro-architecture, section Descriptor pipeline)
N     8       cycles in a round: the east merge gives every slice that holds
              data one slot per round, a round has at most 8 slots, and with
              ``out_ready`` high the output skid takes one descriptor a cycle
F     3       descriptors ahead in the slice's egress FIFO of 4 entries,
              because an enqueue or dequeue starts only with room for itself
              and every one in flight
G     4       descriptors ahead between the slice's output register and the
              column merge, one for each egress credit
K     3       descriptors ahead in the column register and the east buffer,
              one for each east credit, from either slice of the column
===== ======= ===============================================================

=========== ==== ==== ==== ==== ==== ====
TICK_PERIOD  16   24   48   64   96  900
=========== ==== ==== ==== ==== ==== ====
E, slice     1    1    1    1    1    1
E, top       6    4    2    2    1    1
=========== ==== ==== ==== ==== ==== ====

In the top bench's twelve runs the longest time seen from the read stage to
``out_data`` with ``out_ready`` high is 70 cycles, in the dense run (run
record Top scheduler checks). While ``out_ready`` is low, or a slice's
egress credits are withheld, D grows by the cycles of back-pressure, so a
bench that applies back-pressure must add them. The top bench's runs with
back-pressure carry only sessions that stay far inside their bounds, and its
run with random back-pressure checks no conformance bound.

The model also checks that every dequeued packet was charged at a level that
is not negative. A slice releases the descriptors of a session in the order
of their charges, because every charged descriptor enters the one egress FIFO
at the write stage. The top's merges change only how the slices interleave,
never the order within one slice, so the order holds at the top's
``out_data`` too. A slice charges its passing descriptors in the order in
which they leave its input FIFO, and the top bench checks that each slice's
passing descriptors leave ``out_data`` in the order of their acceptance. The
model charges a passing descriptor when it is accepted, which can be before
the slice charges it. A passing descriptor of the session that has been
accepted and not yet released was therefore charged after the dequeue, and
the model adds its length back. The check fails when that level, refilled to
the tick of the release, is below -E R. The model refills the level to the
release tick, up to E ticks after the slice refilled it, and a cap at the
burst in between can leave the model's level up to E R below the slice's.

The model also checks the scheduler's shares. Each dequeued packet counts
as its length divided by its bearer's effective quantum. Between two bearers
a and b of a session that are both backlogged, the count of a may exceed the
count of b by at most 2 + La / Qa + 16,383 / Qb, where Qa and Qb are the
effective quanta and La is the longest packet served on a.

Timing wheel
------------

The wheel holds the sessions that wait for tokens in WHEEL_SLOTS - 1 rows,
one per tick of delay, and a due bitmap. WHEEL_SLOTS can be 32 to 128, and
it is 32. A session waits in at most one row, so the wheel keeps, for each
session, the number of its row and a waiting bit in registers (slice
micro-architecture, section Timing wheel). Stored as one 128-bit bitmap per
row, the wheel took 16,135 of the slice's 32,069 cells at 32 slots; stored
by session it takes 4,846 of 20,910 (run record Synthesis 2). The function
is the same in every cycle (run record Wheel comparison 1).

A session that must wait for tokens is inserted with a delay of
``min(WHEEL_SLOTS - 1, ceil(need / rate))`` ticks, where ``need`` is the
bytes that bring the level back to 0. A pipelined divider outside the loop
gives the saturating quotient. The horizon is therefore WHEEL_SLOTS - 1
ticks. A session that has not refilled when it is released is inserted
again.

The slot count sets how often a long wait costs a release, not the
descriptor rate. At most 128 sessions are released once per horizon, which
costs at most 128 / ((WHEEL_SLOTS - 1) x TICK_PERIOD) operations per cycle.
With 32 slots and the reset period of 900 cycles that is 0.5% of the issue
cycles. At the sustained rate one issue cycle in 4 is left over (slice
micro-architecture, section Memory ports), and refresh and configuration
share it, so you should keep (WHEEL_SLOTS - 1) x TICK_PERIOD at 1,024 cycles
or more. The releases then take at most one issue cycle in 8. With 32 slots
that means a TICK_PERIOD of at least 34 cycles.

A refresh walker starts one refresh operation after every tick, on session
``now mod 128``, where ``now`` already counts that tick, so every session is refreshed every 128 ticks. The refresh
has priority over descriptors and the scheduler. The elapsed time is exact
only while ``now - last`` stays below 256 = 2^N, with N = 8 the width of
``last``. A refresh every 2^(N-1) ticks leaves 128 ticks of margin for a
session that waits in the wheel or is held by the scheduler, and for long
egress back-pressure. Because 128 is a power of two, the walker takes its
session from the low 7 bits of ``now``, without a counter of its own. The
smallest TICK_PERIOD of 16 cycles limits the walker to one issue cycle in
16.

A session falls due at the tick of its insertion plus its delay, or when a
SESSION_CONFIG write of the session passes the slice's write stage while the
session waits in a row or in the divider; its load then inserts it again
with the new rate. The delay counts from the need at the read stage, and
the insertion comes 6 cycles later, after the loop and write stages (2) and the divider (4). Below the
horizon the session therefore falls due at the first tick at which the refill
covers the need, or a tick after it when a tick passes between the read stage
and the insertion. A load that finds the level still negative inserts
the session again with the need that it finds: after a fall at the horizon,
or after a pass or a lower rate has taken the refill. The scheduler dequeues
only at a level of at least 0, so a session that falls due a tick before the
refill covers its need waits one tick more and leaves at the same tick. An
early fall shows at the ports only at the horizon, where the level has
refilled before the fall.

The first dequeue of each wait has two bounds at the top's ``out_data``:

* It leaves at or after the tick at which the session falls due, counted as
  the port's tick count, which is at or after the slice's tick of the
  dequeue.
* With ``out_ready`` high, it leaves within B cycles of the slice's tick at
  which the session falls due, or within G = B - 2 cycles of the last
  descriptor that its slice released after that tick, whichever is later.
  The slice's tick is the first cycle in which the slice's ``now`` holds it,
  2 cycles after the tick at its ``tick`` port.

B = 53 + 7 n + 2 p cycles, where n is the number of sessions that the
scheduler takes ahead of it from the tick on, and p is the number of other
operations that the slice issues meanwhile and that release nothing:

====== =============================================================================
Cycles Source
====== =============================================================================
2      take: the due bitmap holds the fallen row in the slice's tick, the
       scheduler takes the session by rotating priority in that cycle, and
       its load issues 2 cycles later, once it has joined the working set
       (``slc_drr``)
3      load: the read, loop and write stages; the dequeue issues in the load's
       write-stage cycle (``slc_issue``, ``slc_drr``)
4      dequeue: the read, loop and write stages and the slice's output
       register (``slc_issue``, ``slc_egress``)
7      the end of an open visit: a resumed visit whose deficit does not cover
       the head packet ends at that dequeue's write stage, 3 cycles after its
       issue; the switch to the next backlogged bearer issues a cycle later,
       and the dequeue at the switch's write stage, 3 cycles after that. The
       next visit adds at least the largest charge, so a service ends a visit
       this way at most once (``slc_drr``, ``slc_bqm``)
2      the top's column register and output skid; the east buffer passes an
       arrival on when it is empty (``ambr_egress_column``, ``ambr_egress``)
32     the east merge: a descriptor that finds its column's K = 3 east credits
       taken waits for K + 1 grants of its column, the first for a credit and
       the last its own, each within a round of 8 slots
       (``ambr_egress_column``, ``ambr_egress``, section AMBR conformance)
3      writes issued in the 3 cycles before the tick, whose write stages can
       hold the port of the session or bearer SRAM that a read at issue needs
7 n    each session taken ahead: a take every other cycle (``slc_drr``), and
       up to four operations that release nothing, its load, a dequeue that
       ends its open visit, the switch and a dequeue at a level that a pass
       has turned negative, of which the switch can hold a bearer SRAM port
       for a cycle (``slc_drr``, ``slc_bqm``)
2 p    each other operation that releases nothing: the refresh, one a tick,
       configuration operations, which go first at issue, and enqueues that
       queue, which take turns with scheduler operations. Each takes an issue
       cycle, and its write stage can hold an SRAM port for one more
       (``slc_issue``, ``slc_bucket``, ``slc_bqm``)
====== =============================================================================

Without contention the first dequeue leaves 11 cycles after the slice's tick:
the take, the load, the dequeue and the top's 2 cycles. G leaves out the
top's 2 cycles, because the release that G counts from passed them too. Every
other term can fall between that release and the session's first dequeue: a
descriptor can leave the slice before the tick and reach ``out_data`` after
it, and the east merge can hold the session's descriptor up to 32 cycles
longer than the release.

A due session waits beyond B only while its slice releases other
descriptors, one at least every G cycles. Sessions taken ahead of it whose
loads release nothing, configuration operations and enqueues that queue
release nothing, and each lengthens B and G. The scheduler takes a session
at most once a tick, because a taken session leaves the due bitmap and comes
back only on a tick (its row falls, or its insertion meets the falling row)
or on a write of its SESSION_CONFIG word. With many sessions of one slice
falling due together, or a slice that takes a burst of descriptors, a due
session can therefore wait well beyond 53 cycles while its slice releases
nothing.

The top bench bounds n and p from above, since it cannot see the slice's
wheel or issue. It counts as n every other session of the slice that the
model does not know to be idle, or that has a pass in doubt, once for each
tick since the due tick, and one more for each SESSION_CONFIG write to the
slice since then. It counts in p a refresh a tick, every access to the
slice's window answered since the due tick or still open, and every
descriptor of the slice accepted after the last one that the slice released
before the due tick, at most 10 more than those accepted since the tick.
A slice issues its enqueues in the order of acceptance, so a release shows
that every earlier descriptor of its slice has been issued, and a slice
holds at most 10 descriptors between acceptance and issue: its 8 input
credits and the ingress skid's 2 entries.

The reference model of the benches knows the due tick of a session while its
level is exact: from a queued descriptor of a session with no backlog, and
from a dequeue that leaves the level negative with backlog left. It keeps a
range of ticks, for which the top bench gives it three figures:

* The ticks by which the insertion can follow the acceptance or the release:
  none when the descriptor reaches the divider's last step, 16 cycles after
  its acceptance and 4 more for each descriptor that its slice took in the 32
  cycles before, within the tick of the acceptance as the slice counts it.
  After a release, 8 cycles.
* The refill that passes lost when the slice charged them with the level at
  the burst in a tick after their acceptance (section AMBR conformance),
  counted only for a pass that can reach the slice's read stage in the next
  tick by the same reckoning. It lowers the level by up to that much, until
  the model's level reaches the burst by that much more.
* The lengths of passes in flight that the model predicted at a level that
  does not cover that lost refill, which the slice may have queued. They
  raise the level by up to that much.

A charge at the burst before a dequeue's release raises the level by up to E
ticks of refill. The lower bound applies to every wait whose due tick is
known, the horizon included, in every run where the top bench knows the
tick. After a SESSION_CONFIG write that reaches a waiting session, the model
takes the session as due again at the write's answer: it falls due at the
first tick at which the new rate's refill covers its need, or a tick later.
The upper bound applies to a wait whose due tick is known to the tick: not
at the horizon, not after a pass of the same session during the wait, not
after a SESSION_CONFIG write to the session while it was in service or
while its insertion may have come before the write, not while a pass of the
session is in doubt, and
not when ``out_ready`` was low in the 170 cycles (2 D) before the due tick or
since. Back-pressure holds descriptors in the egress path for as long as
``out_ready`` stays low, so no upper bound holds under it, and the top
bench's runs with back-pressure check the lower bound only.

In the top bench's twelve runs at commit d84eabe, with seeds 1 to 10 and
random register starts, no first dequeue passed B or G. Of 48,402 waits
held to their due tick, 47,566 were held to B and G. The longest wait from
the slice's tick is 46 cycles, in run sessions with B at 147, the longest gap
after a release of the slice 15 cycles, also in run sessions, and the least
margin to the bound 30 cycles, in run sessions (run record Release timing 1).

Run sessions lets every session of every slice wait alone twice, one session
of each slice falling due a tick, in an order that puts the next due session
at every distance from the take pointer. In every slice it then makes ten
sessions without tokens fall due together with one that has them, which the
rotation takes last (waits of 29 to 37 cycles), and resumes an open visit
whose deficit does not cover the head packet (18 to 25 cycles). Last, slice
0 serves one session a packet a tick while the other slices pass a
descriptor a cycle (11 to 34 cycles). With B fixed at 24 cycles each of these
cases fails.

Deficit round-robin
-------------------

Each bearer has one 64-bit word in one of the two bearer SRAMs.

======= ================== ======= =====================================
Bits    Field              Width   Unit
======= ================== ======= =====================================
8:0     head entry         9       descriptor entry
17:9    tail entry         9       descriptor entry
27:18   count              10      descriptors, 0 to 512
44:28   deficit            17      bytes
60:45   quantum            16      bytes, 0 to 65,535, set by BEARER_CONFIG
62:61   overhead select    2       reserved for the late change
63      visit open         1       set while a visit to the bearer is open
======= ================== ======= =====================================

Each session also has a 4-bit backlog map and a 2-bit current bearer in
registers. The backlog map answers whether a bearer queue is empty without
an SRAM read. The current bearer is kept in registers because the scheduler
reads the bearer word in the same cycle as the session word, before the
session word has arrived.

The scheduler takes due sessions by rotating priority into a working set of
4 sessions, so one session waits for its charge while others are served. The
rotation starts one past the session taken last, and it takes one session
every other cycle while a member is free. Sessions that fall due together
are taken in the order of their numbers from there, and the top bench's run
sessions checks that their first dequeues leave in that order. It
visits the backlogged bearers of a session in ascending order modulo 4,
starting from the session's current bearer.

At the start of a visit it adds the effective quantum to the bearer's
deficit and sets the visit-open bit. The effective quantum is
``max(quantum, 16,638)``, the largest length plus the largest overhead.
While the deficit covers the head packet's charge and the level is not
negative, it dequeues the head packet, subtracts the charge from the deficit
and charges the bucket. Every visit to a backlogged bearer therefore
dequeues at least one packet, whatever quantum you set, including 0. When a
bearer's queue empties, its deficit is cleared and the visit ends. When the
deficit does not cover the head packet, the visit ends with the deficit
kept, and the scheduler moves to the next backlogged bearer.

When the level turns negative, the session goes back into the wheel. The
current bearer stays on a bearer whose visit is open, and the open bit stays
in its bearer word, so the next service resumes that visit without a new
quantum. A session with no backlog leaves shaping.

The deficit stays below 65,535 + 16,638 = 82,173 bytes, because a quantum is
added only when the deficit is below the head packet's charge. The 17-bit
field holds it.

Init
----

After reset each slice clears its session SRAM (128 words) and its two bearer
SRAMs (256 words each), links its 512 descriptor entries into the free list
and empties its wheel. All of these run in parallel, and the bearer SRAMs set
the length at 256 cycles of writes. The slice bench's init run measured 265
cycles from the release of the slice's ``rst_n`` at commit 3c512a6, against
the limit in the interface specification, section Reset. The slice then
returns its 8 ingress credits and executes the configuration request that it
has held.

Back-pressure and head-of-line blocking
---------------------------------------

The block back-pressures with credits, not with a ready wire across the
die. A descriptor that must be queued starts only when a free descriptor
entry is reserved for it. When the slice's store is full, the descriptor
waits in the input FIFO, the slice returns no credits, and the top's head
descriptor for that slice waits, which stops ``in_ready`` for every context.
A held session therefore stalls the whole ingress once its slice's 512
entries are used. This includes a session held by a rate of 0 and traffic to
a context that you have not configured. ``out_ready`` held low fills the
egress buffers and the slices' egress FIFOs and stops the scheduler and
ingress in the same way.

Throughput and latency
----------------------

The block accepts and releases one descriptor per cycle, and each slice
sustains one enqueue and one dequeue every 4 cycles with all traffic on one
bearer. The top bench's workload run and the slice bench's workload run
measure these rates (section Targets).

The latency budget without contention is 2 cycles at the top's ingress, 5 in
the slice and 2 at the top's egress, 9 in all. The top-level
micro-architecture, section Descriptor pipeline, and the slice
micro-architecture, sections Pipeline and Scheduler cycle table, give the
cycle tables, including one dequeue every 4 cycles when each service
dequeues one packet.

A dequeue reads neither the session SRAM nor a bearer SRAM (slice
micro-architecture, section Memory ports), so a write that waits in an SRAM's
write buffer never delays it. A session that the scheduler holds alone, with
packets queued on one bearer, releases one packet every 3 cycles within one
visit. This holds while its level stays at or above 0, the egress FIFO has
room, and no configuration request or tick takes an issue cycle. Its next
dequeue issues in the cycle in which the one before is at the write stage,
and the write stage is 3 cycles after the issue.

The cadence holds when queued descriptors of another session arrive on the
same bearer bank every 3 cycles and each enqueue issues in the cycle before a
dequeue. Each enqueue reads the bank, and its write meets the read of the
next enqueue 3 cycles later. The write then waits in the bank's write buffer,
and the bank refuses reads in the next cycle, which is a dequeue's cycle. An
enqueue cannot take that cycle either, because the free list gives one entry
every other cycle. The table counts cycles from the first enqueue:

===== ================= ===================================== =====================
Cycle Issue             Write stage                           Bank's write buffer
===== ================= ===================================== =====================
0     enqueue 1                                               empty
1     dequeue           the dequeue before                    empty
2                                                             empty
3     enqueue 2         enqueue 1, its write meets the read   empty
                        of enqueue 2
4     dequeue           the dequeue of cycle 1                full, reads refused
5                                                             drains
6     enqueue 3         enqueue 2, its write meets the read   empty
                        of enqueue 3
7     dequeue           the dequeue of cycle 4                full, reads refused
===== ================= ===================================== =====================

A dequeue's packet is at ``out_valid`` 4 cycles after its issue, so you see
the held session's packets 3 cycles apart, at cycles 5, 8 and 11. The slice
bench's drr run checks this cadence in four services of 40 packets.

Clocks, modes and reset
-----------------------

========= ======== ========== ==================================================
Clock     Port     Period     Use
========= ======== ========== ==================================================
core      clk      1.111 ns   every register but the AXI slave
AXI       axi_clk  2.222 ns   AXI4-Lite slave, divided outside, every rising edge
                              on a rising edge of ``clk``
scan      both     10 ns      scan shift, 100 MHz
========= ======== ========== ==================================================

The two functional clocks are timed together, with no clock group or false
path between them, and their trees are balanced to each other. Setup and
hold uncertainty are 33 ps and 8 ps on every clock. Setup is signed off at
SS 0.63 V 100 C and hold at SS and FF, with 5% derates on cells and nets
and 10% on the SRAMs, which have a typical view only.

There are two modes. In ``func``, ``scan_en`` is held at 0. In ``shift``,
both clock ports carry the 100 MHz scan clock and ``scan_en`` is timed as
data. Every register is a scan register. Each slice has 4 chains, and the
top has 16, each of which passes two slice chains and a share of the top's
registers.

Clock gating uses one wrapper ``ambr_clock_gate`` around the ASAP7
integrated clock gate, with its test enable on ``scan_en``. The wheel's row numbers,
the scheduler's working set, the statistics and event counters, the global
registers and the request and response registers of the configuration path
are gated. The packet-buffer stages have no clock gate.

``rst_n`` is the only reset. The top stretches it to at least 16 cycles and
resets its own logic with it. Each slice registers its reset once more, so
its logic enters and leaves reset one cycle after the top's. The interface
specification, section Reset, gives what a reset does at the ports.

Memories
--------

============================ ==================== ===== ========= ====================================
Use                          Macro                Count Ports     Word
============================ ==================== ===== ========= ====================================
session state                fakeram7_128x64      1     1RW       session word
bearer queue state           fakeram_256x64       2     1RW       bearer word, bank
                                                                  ``session[0] ^ bearer[0]``
descriptors and free list    fakeregfile_128x64   4     1R1W,     next entry, descriptor, 9 spare
                                                        bit mask  bits, bank ``entry[8:7]``
============================ ==================== ===== ========= ====================================

Each slice has 7 macros, 56 in all. Every read returns its word in the cycle
after the address. A single-port SRAM keeps its read output unchanged in a
write cycle. A read of a register-file row in the cycle in which that row is
written returns the old word. The models in ``model/`` behave in this way,
and the design relies on nothing more. The bearer bank is chosen by
``session[0] ^ bearer[0]`` so that traffic on one bearer of many sessions
spreads over both banks.

Each single-port SRAM gives at most 4 accesses in 4 cycles. A 4-bit backlog
map per session in registers tells whether a bearer queue is empty and which
bearers the scheduler visits, without an SRAM read. A queued enqueue reads the
session word and does not write it. The scheduler holds a session's word from
release to reinsertion, with one read and one write per service. The slice
micro-architecture, section Memory ports, gives the accesses of every
operation and shows each port within 4 in 4 cycles at one enqueue and one
dequeue every 4 cycles, with all traffic on one bearer.

Port budgets
------------

Every slice port is driven by a register or drives one, with at most one gate
between. The cycle of 1.111 ns is split between the levels at every slice
port:

=========== ====== ========= =============================================
Level       Share  Budget    Covers
=========== ====== ========= =============================================
top         65%    722 ps    spine and M7 wiring, repeaters, the top's
                             register and the top's uncertainty
slice       35%    389 ps    clock-to-output or setup, one gate and the
                             route between the pin and its register
=========== ====== ========= =============================================

Both budgets count from the mean clock arrival at each level's registers, so
insertion delay cancels for port registers near the mean. The top's tree
therefore delivers each slice's clock pin early by that slice's insertion
delay, and keeps the top's port registers within 5% of the period of the
mean. The top takes the larger share because its wires span the die, while a
slice's port register sits beside its pin. The budgets at the block's own
ports are given in the integration notes.

IR drop
-------

The static drop is limited to 3% of the supply on each rail, and the drops
of the two levels add. The limit is split as follows:

=========== ======= ============ =============================================
Level       Share   At 0.7 V     Path
=========== ======= ============ =============================================
slice       1%      7 mV         M6 supply pins through the M5 straps down to
                                 the M1 and M2 rails
top         2%      14 mV        bumps through M9 and M8 and the M7 straps
                                 down to the slices' M6 pins and the top's
                                 own rails
=========== ======= ============ =============================================

The top carries the current of all eight slices, about 0.6 A, from the bumps,
but over meshes of wide straps that share each bump's current. A slice is fed
over its whole area where the M7 straps cross its M6 pins, so its current
flows only a few micrometres on the straps. The slice keeps a whole 1%,
because its thin M1 and M2 rails carry each row's current to straps 4.32 um
apart. The analysis assumes 4 mW per SRAM, as an estimate. Each level's
sign-off run measures its own drop. The floorplan document, section Power,
derives the grids and the currents.

Floorplan
---------

================================ ============================================
Item                             Plan
================================ ============================================
die                              405.648 x 270.0 um, long side east-west
slices                           two rows of four, 93.744 x 128.52 um each,
                                 54% starting utilization
north row                        ``u_slice0`` to ``u_slice3``, R0
south row                        ``u_slice4`` to ``u_slice7``, MX, so their
                                 pins face the spine
spine                            11.88 um tall between the rows, with the
                                 distribution bus, egress merge and
                                 packet-buffer stages
channels between columns         3.456 um, within the 12 um limit
west strip                       12.096 um, ingress, AXI, reset and scan
east strip                       about 8 um, egress merge and skid
pin edges                        ingress, AXI, clocks, reset and scan west,
                                 egress east, ``pb_in`` north, ``pb_out``
                                 south
routing                          slices M1 to M6, top M1 to M7 in its own
                                 regions and M7 alone over the slices,
                                 M8 and M9 supplies only
================================ ============================================

The slice outline holds the 6,176 um2 of cells and SRAMs of the netlist of
the release 2.0 RTL freeze at 53.4%, with the wheel stored by session at 32
slots (release 1.1: 106.272 x 144.72 um, a die of 455.76 x 302.4 um). The
die follows from it by the
floorplan document's formula (section Die), with a 12.096 um west strip,
three 3.456 um gaps, an east strip of about 8 um, an 11.88 um spine and
0.54 um edges. The outline is fixed from the measured area at RTL freeze.

Bit i of the packet-buffer bus runs on M7 from its north pin over a north-row
slice to the spine, through both stages, and on M7 over a south-row slice to
its south pin, at one x. The floorplan document derives the outline, the
macro places and the pin order.

Threshold voltage
-----------------

LVT cells are used first. SLVT cells are used only on paths that need them,
and they make up at most 25% of the cells at each level. Synthesis maps to
LVT only, and SLVT is left to timing repair in layout. A synthesis trial of
the slice with SLVT allowed put 6.9% of the cells in SLVT for 6 ps of slack
(run record Trial synthesis and the wheel size).

The late change
---------------

After closure, the bucket and the deficit will both charge ``length +
overhead[select]``, with four overheads set by software and a 2-bit select
per bearer. The frozen design reserves the following:

* the select in bits 62:61 of the bearer word, written and read back as
  BEARER_CONFIG[17:16],
* the four overhead words OVERHEAD[0] to OVERHEAD[3] in each slice window,
* the bearer word of every ingress operation, read in the same cycle as the
  session word and carried to the stage ahead of the loop, so the select is
  there for a passing packet,
* slack in the stage ahead of the loop, where the adder goes beside the
  refill multiplier,
* a low-density region around that stage and the scheduler's charge logic,
* an effective quantum and a level range that already cover the largest
  overhead of 255 bytes.

The change keeps the slice outline, pins and SRAM placement, and moves or
resizes at most 5% of the slice's standard cells. It is made as an ECO
(integration notes, section The late change).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Value
     - Where measured
   * - core clock
     - 900 MHz at SS 0.63 V 100 C, with 5% OCV
     - sign-off timing at each level, and ``make measure-flat`` across both levels
   * - hold
     - met at SS and FF
     - sign-off timing, and ``make measure-flat``
   * - AXI4-Lite clock
     - 450 MHz, divided and synchronous
     - sign-off timing, top
   * - scan shift
     - 100 MHz
     - sign-off timing, mode ``shift``
   * - uncertainty
     - 33 ps setup, 8 ps hold
     - sign-off SDC check
   * - block port budgets
     - integration notes, section Port budgets
     - sign-off timing, top
   * - slice port budgets
     - 722 ps top, 389 ps slice, of 1.111 ns
     - sign-off timing, slice, and ``make measure-budget`` on flat timing
   * - clock at port registers
     - within 5% of the period of the mean arrival
     - sign-off clocks check, and ``make measure-clock``
   * - outline
     - about 1.5:1, long side east-west, 54% starting utilization per slice
     - ``make check-floorplan`` in CI, ``make measure-utilization``
   * - channels
     - at most 12 um
     - ``make measure-channels``
   * - SLVT share
     - at most 25% of the cells at each level
     - ``make measure-vt``
   * - IR drop
     - 3% per rail with both levels added, planned as 1% slice and 2% top
     - sign-off IR at each level, and ``make measure-ir`` for the sum
   * - throughput, top
     - 1 descriptor accepted and 1 released per cycle
     - top bench, run test=workload
   * - throughput, slice
     - 1 enqueue and 1 dequeue per 4 cycles, all traffic on one bearer
     - slice bench, run test=workload
   * - latency
     - at most 10 cycles from the ingress transfer to the first cycle of ``out_valid``, with tokens, an empty bearer queue and no contention
     - top bench, run test=latency
   * - AMBR conformance
     - the bound of section AMBR conformance
     - reference model in every bench run, top bench run test=shaping
   * - release timing
     - a waiting session's first dequeue at or after the tick at which it falls due, and with ``out_ready`` high within B = 53 + 7 n + 2 p cycles of the slice's tick or G = B - 2 cycles of its slice's last release after it, n sessions taken ahead and p operations that release nothing (section Timing wheel)
     - reference model and top bench, runs test=init, shaping, dense, sessions, reset and hol,rewrite (upper and lower bound; sessions also with sessions taken ahead, an open visit that ends and a busy column partner; rewrite after SESSION_CONFIG writes to waiting sessions)
   * - full scan
     - every register on a chain, 4 chains per slice and 16 at the top
     - ``make measure-scan``
   * - reset
     - no unknown control output after reset
     - four-state simulation
   * - late change
     - at most 5% of the slice's standard cells moved or resized, same outline, pins and SRAM places
     - the ECO's sign-off, with its frozen table
