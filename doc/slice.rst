Slice micro-architecture
========================

The slice ``ambr_slice`` shapes 128 sessions of up to four bearers each.
It takes descriptors from the top through an input FIFO, runs one bucket
operation per descriptor on its session, and either releases the descriptor
at once or links it into its bearer queue. A deficit round-robin scheduler
takes sessions from a timing wheel as their tokens refill and dequeues their
packets. Released and dequeued descriptors leave through an egress FIFO under
the top's credits.

Every session and bearer operation passes through one ordered pipeline of
four stages beside the SRAMs. The pipeline takes one operation per cycle, and
each stage forwards what it holds to the operations behind it, so no
operation ever waits for an older one of the same session or bearer.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``slc_ingress``
     - Input register, input FIFO of 8 descriptors and the ingress credits.
   * - ``slc_issue``
     - Chooses one operation per cycle, drives the SRAM read ports and keeps
       the operation of each pipeline stage.
   * - ``slc_bucket``
     - Session SRAM, the working set's session words, forwarding of the
       session word, the refill multiplier and the one-cycle loop.
   * - ``slc_bqm``
     - Bearer SRAMs, the working set's bearer words, forwarding of the bearer
       word, queue updates and the backlog map.
   * - ``slc_dstore``
     - Four descriptor register files, the free list, links and head reads.
   * - ``slc_drr``
     - Working set of 4 sessions, the deficit round-robin and the current
       bearer of every session.
   * - ``slc_wheel``
     - Tick counter, timing wheel, due bitmap, divider and refresh requests.
   * - ``slc_egress``
     - Egress FIFO, output register and egress credits.
   * - ``slc_cfg``
     - Request register, register decode, statistics counters, init
       sequencer and answers.

Pipeline
--------

An operation passes four stages. The table counts cycles from the cycle in
which ``in_valid`` is high at the slice port, for a descriptor whose session
has tokens and whose bearer queue is empty, with no other traffic.

===== ========= ===================================================================
Cycle Stage     What happens
===== ========= ===================================================================
0     port      ``in_valid`` and ``in_data`` are high. The input register takes
                them at the end of the cycle.
1     issue     The arbiter chooses the operation. The session SRAM and the
                bearer SRAM of the descriptor's bank are read. A descriptor entry
                is taken from the free list and the descriptor is written into it.
2     read      SRAM data arrives and the forwarding select picks the newest copy
                of both words. ``elapsed = now - last`` and ``refill = elapsed *
                rate`` are formed, and the charge (the length) is taken.
3     loop      ``capped = min(level + refill, burst)``, the sign test, the pass
                decision and ``level = capped - charge``. The bearer word is
                updated in the same cycle.
4     write     Session and bearer words are written back, queue links and free
                list pushes are written, and a passed descriptor enters the
                output register at the end of the cycle.
5     output    ``out_valid`` is high.
===== ========= ===================================================================

The slice part of the latency is therefore 5 cycles: input register, SRAM
read, refill, loop and output register. With the top's 2 cycles at ingress and
2 at egress a descriptor leaves ``out_data`` 9 cycles after its acceptance.

Every input port drives a register directly, and every output port is the
output of a register. The port paths therefore hold no logic. The slice
registers ``rst_n`` once, so its logic leaves reset one cycle after ``rst_n``
is sampled high. Three registers do not wait for that cycle, so that nothing
that arrives in the first cycle after reset is lost: the request register,
which leaves reset with ``rst_n`` itself, and the registers of ``out_credit``
and ``tick``, which have no reset.

Operations
----------

=========== ================================= =============================================
Operation   Started by                        Effect at the write stage
=========== ================================= =============================================
enqueue     a descriptor in the input FIFO    pass: charge the level and release. Queue:
                                              link the entry at the bearer's tail, set the
                                              backlog bit and put the session into the
                                              wheel if it is in neither the wheel nor
                                              service.
load        the scheduler, for a due session  level not negative and backlog present: the
                                              session and its first bearer word enter the
                                              working set. Otherwise the session goes back
                                              into the wheel, or leaves shaping.
dequeue     the scheduler, for a held session charge the head packet, unlink it and release
                                              it, or end the visit, or end the service.
switch      the scheduler, at the end of a    write the held bearer word back and hold the
            visit                             next backlogged bearer's word instead.
refresh     the walker, once per tick         write ``capped`` and ``last = now``.
config      a configuration request           read or write a session or bearer word.
=========== ================================= =============================================

Every operation has a session. Enqueue, load, dequeue, switch and the bearer
configuration operations also have a bearer. The refresh and the session
configuration operations have none.

Forwarding
----------

Each stage from read to write holds the whole session word and, if the
operation has a bearer, the whole bearer word, as that operation leaves
them. An operation at the read stage takes its words from the first of these
sources that matches:

#. the operation one stage ahead, at the loop stage, with the same session
   (or the same session and bearer for the bearer word),
#. the operation two stages ahead, at the write stage,
#. the working set, when it holds the session (or the session and bearer),
#. the SRAM's write buffer, when it holds a write of the session (or the
   session and bearer) that has not reached the SRAM,
#. the SRAM data.

When source 1 matches, the older operation's result is not ready yet. The
read stage then takes ``last``, ``rate`` and ``burst`` from it, which gives
``elapsed`` of 0, or 1 if a tick came between the two operations. The level
and the bearer word are taken one cycle later, at the loop stage, from the
older operation's loop result in the write-stage register. This path is the
one-cycle loop, and its select is inside the loop's budget. The multiplier
works on forwarded or read values at the read stage, outside the loop.

Because the whole session word is forwarded, a rate or burst written by a
configuration operation is used by every later operation of the session, and
no later write-back can restore the old values (design review, case S-5). An
operation that does not write its word, such as a queued enqueue, still
forwards the capped level with ``last = now``. This is the same state as the
word in the SRAM, because the refill from the older ``last`` gives the same
capped level.

An SRAM read is issued at the issue stage for every operation that may need
the SRAM copy, which is every operation but the dequeue. An operation never
stalls between stages.

Held sessions
-------------

The working set holds up to 4 sessions in service. For each it holds the
session word and the bearer word of the bearer in service. The load
operation fills an entry at its write stage, and the dequeue that ends the
service writes both words back to the SRAMs at its write stage and frees
the entry.

While the working set holds a session, its held words are the only current
copies (design review, case S-2). Every operation of that session reads the
held words at the read stage and writes them at the write stage, instead of
the SRAM. A packet that passes on another bearer therefore charges the held
level, a refresh refills the held level, and a configuration write changes
the held rate and burst. The final write-back stores all of them.

Whether a session is held is decided at the read stage and again at the write
stage, from the working set at that time. The load and the final write-back
change it only at their own write stage, so an operation behind them sees
either their result through forwarding or the new holder.

Ordered bearer path
-------------------

Enqueue updates, scheduler loads, dequeues, switches and bearer
configuration writes all pass through the same pipeline, with the bearer word
forwarded on session and bearer. There is no second copy of a bearer word
that can fall behind (design review, DR-4).

An enqueue to a bearer held in the working set links the descriptor and
updates the held word, not the SRAM (design review, case S-1). The write-back
of a held bearer word is an operation in order like any other, so it never
waits for enqueues in flight. An enqueue behind it takes the written word by
forwarding and then writes the SRAM.

A 4-bit backlog map per session, in registers, is set when an enqueue queues
on a bearer and cleared when a dequeue empties it. An enqueue passes when the
level is not negative and its bearer's backlog bit is clear, and no queued
enqueue of the same bearer is at the write stage. Descriptors of one bearer
therefore leave in their order of arrival.

Deficit round-robin
-------------------

The scheduler takes a due session from the due bitmap by rotating priority
whenever an entry of its working set is free, at most every other cycle. The
session leaves the wheel in that cycle and takes a free entry in the next,
where it waits for its load. Until the load's write stage the session counts
as in service, so an enqueue never puts it back into the wheel.

Each session has a current bearer in registers beside the backlog map. When
the session takes its entry, the scheduler picks the first backlogged bearer
at or after the current one, and the load reads that bearer word in the same
cycle as the session word. A visit to a bearer is open while bit 63 of its
bearer word is set.

The current bearer is kept in registers rather than in the session word,
because the load reads the bearer word in the same cycle as the session word,
before the session word arrives. Bits 63:61 of the session word are written
as 0.

For each dequeue the scheduler reads the head entry of the held bearer at the
issue stage. At the loop stage the dequeue does the following:

#. ``quantum_eff = max(quantum, 16,638)``.
#. If the visit is not open, the deficit grows by ``quantum_eff`` and the
   visit opens.
#. The packet is dequeued when the level is not negative and the deficit
   covers the charge. The deficit loses the charge, the level is charged,
   and the head moves to the entry's next.
#. When the queue empties, the deficit is cleared and the visit ends.
#. When the deficit does not cover the charge, the visit ends and the deficit
   is kept.

After a visit ends, the scheduler moves to the next backlogged bearer after
it, modulo 4, with a switch operation. When that is the same bearer, a new
visit starts without a switch. A service ends when a dequeue finds the level
negative, when the level turns negative after a charge, or when the session
has no backlog left. The session then goes back into the wheel if it has
backlog.

At the end of a service the current bearer is kept if its visit is open, and
otherwise moves to the next bearer. The open bit stays in the bearer word, so
the next service resumes the open visit without a new quantum (design
review, case S-3).

Each entry has at most one operation in the pipeline. When a load that
holds the session, a switch, or a dequeue that leaves the visit open and the
level positive is at the write stage, the scheduler can issue the entry's next
dequeue in that cycle, with the head taken from the write stage. One session
alone therefore dequeues one packet every 3 cycles. Other decisions, such as
the next bearer after a visit, wait one more cycle.

Bearer read of every ingress operation
--------------------------------------

Every enqueue reads its session word and its bearer word in the issue cycle
(design review, case S-4). The bearer word reaches the read stage, ahead of
the loop, with the select in bits 62:61. The late change forms ``length +
overhead[select]`` there, beside the refill multiplier, and the loop takes
the sum as its charge. In the frozen design the charge is the length.

Timing wheel
------------

The wheel has WHEEL_SLOTS - 1 rows and a due bitmap. WHEEL_SLOTS is 32,
and 32 to 128 are legal. A pointer names the current row, and the row after
it is the falling row. On every tick both pointers move on by one row modulo
WHEEL_SLOTS - 1, and every session that waits in the falling row is ORed into
the due bitmap and leaves the row. A session inserted with a delay of d ticks
goes into the row d places after the current one, so it falls due after d
ticks, as in a wheel that reads the slot of ``now mod WHEEL_SLOTS``. An
insertion that meets the tick that empties its row goes straight into the
due bitmap.

A SESSION_CONFIG write also takes a session out of its row: when the write
passes the write stage, a session that waits in a row leaves it for the due
bitmap, and a session that is in the divider goes into the due bitmap when
it leaves the divider, since its delay was divided by the old rate. The
scheduler then takes it, and its load inserts it again with the need and
the rate of that time, or passes it when the level covers its need. An
insertion that a write sent to the due bitmap does not set the rate-zero
bit.

The rows are not stored as bitmaps. An enqueue inserts a session only when
it is neither in the wheel nor in service, and a load or an eviction inserts
it in the cycle that it leaves service. It leaves the wheel only when the
scheduler takes it from the due bitmap, so it waits in at most one row at a
time (design review, case W-5). Each session therefore keeps the number of its row (5 bits at 32 slots)
and a waiting bit. On a tick, a session falls due when its waiting bit is set
and its row equals the falling row: 128 comparisons of 5 bits against the
falling pointer. The waiting bits reset and clear during the init, and the
due bitmap resets and holds during the init. A row number loads only when its session is inserted, and it is not
reset, since the waiting bit qualifies it.

=========================== ======= ==============================================
Register                    Bits    Meaning
=========================== ======= ==============================================
``current_q``               5       current row, 0 to WHEEL_SLOTS - 2
``falling_q``               5       the row after the current one
``waiting_q``               128     the session waits in a row
``g_session[s].row_q``      5 each  row of session ``s`` while it waits
``due_q``                   128     the session is due and can be taken
``in_wheel_q``              128     the session is in the divider, a row or due
=========================== ======= ==============================================

A session that needs ``need`` bytes to reach a level of 0 is inserted at
``d = min(WHEEL_SLOTS - 1, ceil(need / rate))`` ticks. A pipelined divider of
4 stages, outside the loop, gives the saturating quotient. A rate of 0 gives
``d = WHEEL_SLOTS - 1`` and sets the rate-zero bit of SLICE_STATUS. A session
that must go into the wheel with ``need`` of 0 and a rate above 0 goes
straight into the due bitmap.

The refresh walker starts one refresh operation on session ``now mod 128``,
where ``now`` already counts that tick, after every tick. It has priority over descriptors and the scheduler, so it
always starts within a few cycles of its tick. The tick port is registered,
so ``now`` counts a tick one cycle after ``tick`` is high.

Descriptor store
----------------

The store holds 512 entries in four register files, bank ``entry[8:7]`` and
row ``entry[6:0]``. An entry word is ``{next[8:0], descriptor[45:0], 9 spare
bits}``. The free list is linked through the next field. Its head and the
head's next are kept in registers. Taking the head starts a read of the new
head's next, which refills the register in the next cycle, so an entry can
be taken every other cycle. Returning an entry needs no read.

An enqueue takes the head of the free list at the issue stage and writes its
descriptor into it. A queued enqueue links the entry to the bearer's tail at
the write stage with a masked write of the tail's next field. A passing
enqueue and every dequeue return their entry to the free list at the write
stage with a masked write of its next field. An enqueue starts only while an
entry is free, so a descriptor that must be queued always has its entry.

Memory ports
------------

======================== ====================== ============================ ================
Operation                Session SRAM           Bearer SRAM                  Descriptor store
======================== ====================== ============================ ================
enqueue, passing         read, write            read                         write, write
enqueue, queued          read                   read, write                  write, write
enqueue, queued, held    read                   read                         write, write
load                     read                   read                         none
dequeue                  none                   none                         read, write
dequeue ending service   write                  write                        read, write
switch                   none                   read, write                  none
refresh                  read, write            none                         none
configuration            read, and write        read, and write for a        none
                         for a session write    bearer write
free-list refill         none                   none                         read
======================== ====================== ============================ ================

All reads are issued at the issue stage and all writes leave the write
stage. A held session's words are written to the working set, not to the
SRAM. Each of the three single-port SRAMs has a one-entry write buffer. A
write that meets a read at the issue stage waits in the buffer, and the
buffer writes the SRAM in the next cycle without a read. A read is refused
only when the buffer is full and the operation at the write stage may write
the same SRAM, so that the buffer can drain. An operation starts in the first
cycle in which each port it needs is free. In the register files, a write at
the write stage has priority over an enqueue's descriptor write, and a
dequeue's head read has priority over the free-list refill.

At one enqueue and one dequeue every 4 cycles, with all traffic on bearer 0
and every service dequeuing one packet (design review, DR-2 and DR-3), the
ports are used as follows in each 4 cycles:

================== ======================================== =======
Port               Accesses                                 In 4
================== ======================================== =======
session SRAM       enqueue read, load read, final write     3
bearer SRAM bank   enqueue read and write, load read, final 4
                   write, all in one bank when the sessions
                   have the same ``session[0]``
descriptor reads   head read, free-list refill              2
descriptor writes  descriptor, link, free-list push         3
issue slot         enqueue, load, dequeue                   3
================== ======================================== =======

When the sessions spread over both bearer banks, each bank sees 2 accesses.
When one session is held in service and takes all the traffic, an enqueue
reads the session SRAM and the bearer SRAM once each, and a dequeue uses
neither.

Configuration requests, refresh operations and switches take the cycles left
over.

Scheduler cycle table
---------------------

The table is taken from a simulation of the steady state of design review
DR-3. Every service dequeues one packet of 1,500 bytes and the level then
turns negative, 64 sessions fall due one after another, and a descriptor
arrives every 4 cycles. Sessions are named A to F in the order of their
loads.

===== ================== =========================================================
Cycle Issue              Write stage
===== ================== =========================================================
0     enqueue            load A, A held
1     load B             dequeue of an earlier session, its service ends
2     dequeue A
3     refresh            enqueue
4     enqueue            load B, B held
5     load C             dequeue A, A written back and into the divider
6     dequeue B          refresh
7     (write buffer)     enqueue
8     enqueue            load C, C held
9     load D             dequeue B, B written back
10    dequeue C
11    load E             enqueue
12    enqueue            load D, D held
13    load F             dequeue C, C written back
14    dequeue D          load E, E held
15    dequeue E          enqueue
===== ================== =========================================================

Four dequeues issue in 16 cycles, and the loads keep pace. A service holds
its entry for about 10 cycles, from the take to the write stage of its
dequeue, so one service every 4 cycles keeps 2 to 3 of the 4 entries busy.
In the same simulation the slice sustains 281 dequeues and 250 enqueues per
1,000 cycles, the enqueue rate being the offered one.

Egress
------

Passed and dequeued descriptors reach the write stage at most one per cycle.
A descriptor goes straight to the output register when the egress FIFO is
empty and the slice holds an egress credit, and otherwise into the egress
FIFO of 4 entries. The output register sends the FIFO's head, or the new
descriptor, in every cycle in which the slice holds a credit.

An enqueue or dequeue starts only when the egress FIFO has room for it and
for every enqueue and dequeue in flight. ``out_credit`` held low therefore
stops both, and the input FIFO and the working set fill.

Init
----

The slice leaves reset into its init. For 256 cycles the init sequencer
writes 0 to every session word and to every bearer word of both banks, and
writes the next field ``entry + 1`` into every row of the four descriptor
banks at once. It empties the wheel's rows in the same time. The free list
then starts at entry 0 with 512 entries. ``in_credit`` is high for the first
time 258 cycles after the first cycle in which ``rst_n`` is high, and then for 8 consecutive cycles in all, within the 300 cycles that
the specification allows.

The egress credit counter counts ``out_credit`` pulses from the first cycle
after reset, also during the init.

Configuration
-------------

The slice stores every request in a one-entry register, also during the init,
and executes it once the init has ended (design review, DR-6). It answers each
request with exactly one cycle of ``cfg_rsp_valid``. A request is executed as
follows:

======================== ==============================================================
Words                    Execution and answer
======================== ==============================================================
SESSION_CONFIG, and      a configuration operation through the pipeline, answered in the
reads of SESSION_STATE   cycle after its write stage, at the earliest 6 cycles after the
                         request
BEARER_CONFIG            a configuration operation through the pipeline, answered as above
OVERHEAD, SLICE_STATUS   registers in ``slc_cfg``, answered 2 cycles after the request
and the statistics
other words, and         answered 2 cycles after the request, read data 0, nothing
writes to SESSION_STATE  written
======================== ==============================================================

A configuration operation has priority over every other operation but the
init. A write is answered after its write stage, so any operation that
starts after the answer uses the new value.

SESSION_STATE returns the level of the newest copy of the session word,
without the refill since its last operation. SLICE_STATUS adds one bit to the
interface's map: bit 16 is set when the slice has held a session at the
horizon because its rate is 0. Writing 1 to bit 16 clears it.

Clock gating
------------

The clock-gate wrapper sits in front of each session's wheel row number, each working-set
entry and the statistics counters. Each gate opens only in the cycles in
which its registers load. The test enable of every gate is ``scan_en``.

========================= ===================== ========================================
Group                     Gates                 Open when
========================= ===================== ========================================
wheel row numbers         128, one a session    an insertion of the session
working-set session words 4                     the entry's session word is written
working-set bearer words  4                     the entry's bearer word is written
statistics counters       1                     any counter counts
========================= ===================== ========================================

Layout
------

The slice is a hard block of 93.744 x 128.52 um from the RTL freeze of
release 2.0 (106.272 x 144.72 um in release 1.1). The floorplan document
derives its outline, macro places, pins and grid. You build it in stages, each
from the database of the stage before:

=================== =================================================== ==========
Target              Stage                                               Time
=================== =================================================== ==========
``place-slice``     floorplan, placement, scan stitch, floorplan check  33 s
``cts-slice``       clock tree, repair of setup and of hold in both     19 s
                    modes
``route-slice``     global and detailed route                           35 s
``finish-slice``    final report, GDS, picture and the top's views      68 s
=================== =================================================== ==========

The times are wall-clock at 8 threads (record Slice clock tree, route and
finish 2). A stage target builds the database before it only where that is
missing, so you can redo one stage alone. ``make abstract-slice`` writes the
views from the latest stage: ``6_final`` once the slice is finished, else
``4_cts``. The top reads them in ``build/pnr/ambr_slice/views/``: the LEF,
one Liberty view for each of the slow, typical and fast corners, each
written in a session of its own, and the GDS.

.. image:: images/slice_route.png
   :alt: The routed slice: SRAMs in red on the west edge and in the
         south-east corner, M4 to M6 wires over the logic
   :width: 300

The picture shows the routed slice of run Slice sign-off 2 with its M4 to M6
wires. The session SRAM and the two bearer SRAMs stand on the west edge, the
four descriptor register files in the south-east corner, and the pins on the
south edge, which faces the spine.

Results of run Slice sign-off 2 (commit f5dff51), which passed every layout
and timing check:

============================== ====================================================
Figure                         Value
============================== ====================================================
worst setup slack              +49.7 ps, functional mode at SS
worst hold slack               +9.0 ps functional at FF, +8.6 ps shift at FF
clock latency at SS            211.1 ps mean, 20.3 ps skew
port registers                 within 11.3 ps of the mean arrival
placed cells                   35,349, 5,483.1 um2, SLVT 0%
utilization                    53.9% at the start, 56.8% finished
wire length                    226,822 um on M2 to M6, none on M7
router and DRC markers         0
static IR drop                 0.58% (4.0 mV)
power                          62.9 mW, 55.6 mW of it in the SRAMs (an estimate)
============================== ====================================================

The SRAMs have a typical timing view only, so the slack at their pins is an
estimate. The worst hold slack at their inputs is +80.3 ps at SS and +14.7 ps
at FF, beyond their 50 ps hold time.
