Interface specification
=======================

The shaper ``ambr_top`` takes 46-bit packet descriptors at its ingress port,
holds those whose session has run out of tokens, and releases every
descriptor, unchanged, at its egress port. You configure it through a 32-bit
AXI4-Lite slave. A 576-bit packet-buffer write bus passes through the block
with two stages of delay and no other function. Eight slices ``ambr_slice``
(``u_slice0`` to ``u_slice7``) do the shaping, and each owns 128 of the 1,024
contexts.

This document gives what you can see at the ports and registers of both
levels. The shaping rules (bucket arithmetic, the pass rule, the wheel and the
deficit round-robin) and the conformance bound that the reference model checks
are in the specification, sections Bucket arithmetic and AMBR conformance.
Port timing budgets are in the integration notes.

Clocks
------

Every port except ``axi_clk`` and the AXI4-Lite ports is on ``clk``. The
AXI4-Lite ports are on ``axi_clk``.

======== ============ ==================================================
Clock    Period       Relation
======== ============ ==================================================
clk      1.111 ns     core clock, 900 MHz
axi_clk  2.222 ns     divided from the source of ``clk`` outside the
                      block. Every rising edge of ``axi_clk`` lies on a
                      rising edge of ``clk``.
======== ============ ==================================================

In scan shift both clock ports are driven by the tester's 100 MHz clock.

Top-level ports
---------------

A transfer on a valid/ready interface happens at a rising edge of its clock
at which both valid and ready are high.

================== ===== ========= ======== =========================================
Port               Dir   Width     Edge     Function
================== ===== ========= ======== =========================================
clk                in    1         west     core clock
axi_clk            in    1         west     AXI4-Lite clock
rst_n              in    1         west     reset, active low, synchronous to ``clk``
in_valid           in    1         west     descriptor ingress valid
in_ready           out   1         west     descriptor ingress ready
in_data            in    46        west     descriptor
out_valid          out   1         east     egress valid
out_ready          in    1         east     egress ready
out_data           out   46        east     descriptor
pb_in              in    576       north    packet-buffer write bus in
pb_out             out   576       south    packet-buffer write bus out
s_axi_awvalid      in    1         west     write address valid
s_axi_awready      out   1         west     write address ready
s_axi_awaddr       in    16        west     write byte address
s_axi_wvalid       in    1         west     write data valid
s_axi_wready       out   1         west     write data ready
s_axi_wdata        in    32        west     write data
s_axi_wstrb        in    4         west     write byte strobes
s_axi_bvalid       out   1         west     write response valid
s_axi_bready       in    1         west     write response ready
s_axi_bresp        out   2         west     write response
s_axi_arvalid      in    1         west     read address valid
s_axi_arready      out   1         west     read address ready
s_axi_araddr       in    16        west     read byte address
s_axi_rvalid       out   1         west     read data valid
s_axi_rready       in    1         west     read data ready
s_axi_rdata        out   32        west     read data
s_axi_rresp        out   2         west     read response
scan_en            in    1         west     scan enable
scan_in            in    16        west     scan chain inputs
scan_out           out   16        west     scan chain outputs
================== ===== ========= ======== =========================================

The AXI4-Lite slave has no PROT signals.

Descriptor
----------

A descriptor is 46 bits wide. The same format is used on ``in_data``,
``out_data`` and the slice ports.

======= ========= =====================================================
Bits    Field     Meaning
======= ========= =====================================================
45:36   context   shaping context, 0 to 1,023
35:34   bearer    bearer of the session, 0 to 3
33:14   handle    buffer handle, carried and not read
13:0    length    packet length in bytes, 0 to 16,383
======= ========= =====================================================

The context selects the slice and the session within it:

* slice = context[2:0] XOR context[5:3] XOR context[8:6]
* session = context[9:3]

The map is a bijection, so each slice owns 128 contexts. For
example, context 0x009 (binary 00 0000 1001) goes to slice 1 XOR 1 = 0 as
session 1.

Descriptor ingress
------------------

You must hold ``in_valid`` high and ``in_data`` stable from the cycle in which
you raise ``in_valid`` until the transfer. ``in_ready`` is driven by a
register and does not depend on ``in_valid`` in the same cycle, so it can be
high while ``in_valid`` is low.

The block accepts at most one descriptor per cycle. It sustains one per cycle
when the traffic is spread over the slices and ``out_ready`` stays high.

The top passes descriptors to the slices in the order of acceptance. A
descriptor whose slice has no free input place waits at the head of the
ingress and stops ``in_ready`` for all contexts, including those of other
slices. This head-of-line blocking is the intended behaviour. A slice stops
taking descriptors when its descriptor store (512 entries) has no free entry
for one that must be queued. A session that is held for a long time can
therefore stop the whole ingress once its slice's store is full. For example,
a session whose rate is 0 is held until you write a rate.

Egress
------

``out_valid`` and ``out_data`` are driven by registers and do not depend on
``out_ready`` in the same cycle. Once ``out_valid`` is high, it stays high
and ``out_data`` stays stable until the transfer. ``out_ready`` may be held
low for any time. The block then fills its buffers and stops ingress.

The egress serves the slices round-robin. Each slice that holds a released
descriptor gets one transfer in every round, so with k slices backlogged and
``out_ready`` high each gets one transfer in every k. After ``out_ready`` has
been low, up to 14 descriptors already merged (3 a column in the column
register and the east buffer, and 2 in the output skid) leave before the
round-robin applies.

Every accepted descriptor leaves ``out_data`` exactly once, with all 46 bits
unchanged. Descriptors of one bearer of one session leave in the order in
which they were accepted. There is no order between bearers of a session, or
between sessions.

The latency from the ingress transfer to the first cycle of ``out_valid``,
for a descriptor whose session has tokens and whose bearer queue is empty,
with ``out_ready`` high and no other descriptor competing for the same
stages, is a target of the specification, section Targets.

Packet-buffer write bus
-----------------------

``pb_out`` carries ``pb_in`` delayed by two ``clk`` cycles, bit for bit.
The two stages have no clock gate and no reset, so the bus keeps running
while the block is in reset. Bit i enters on the north
edge and leaves on the south edge at the same x coordinate.

AXI4-Lite slave
---------------

The slave follows AXI4-Lite with a 16-bit byte address and 32-bit data. Bits
[1:0] of the address are ignored. Responses are OKAY (2'b00) and SLVERR
(2'b10).

Transactions
~~~~~~~~~~~~

The slave holds at most one transaction. It takes a write when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and raises
``s_axi_awready`` and ``s_axi_wready`` in the same cycle. It takes a read
when ``s_axi_arvalid`` is high and no write can be taken in that cycle. After
taking a transaction, the slave takes no other until the handshake of its
response (``s_axi_bvalid`` and ``s_axi_bready``, or ``s_axi_rvalid`` and
``s_axi_rready``). When a read and a write are presented in the same cycle,
the write is taken first and the read follows after the write's response.

An access to a global register other than RATE_ZERO_CLEAR completes within
4 ``axi_clk`` cycles after it is taken. A write to RATE_ZERO_CLEAR completes
after every slice named in it has answered (section Global registers). An
access to a slice window completes after the slice has answered it. The
slice answers a write once the write is ordered ahead of every later
operation of its session or bearer, so a descriptor that you present after
the write response is always shaped with the new value.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Access
     - Response
     - Effect
   * - write with ``s_axi_wstrb`` = 4'hF, address below 0x9000
     - OKAY
     - written, unless the register is read-only
   * - write with ``s_axi_wstrb`` other than 4'hF
     - SLVERR
     - none
   * - write to 0x9000 to 0xFFFF
     - SLVERR
     - none
   * - read below 0x9000
     - OKAY
     - register value
   * - read of 0x9000 to 0xFFFF
     - SLVERR
     - ``s_axi_rdata`` = 0

Writes to read-only registers and to unused addresses below 0x9000 are
ignored with OKAY. Reads of write-only registers and of unused addresses
below 0x9000 return 0 with OKAY. A partial strobe writes no byte,
including on a global register.

Address map
~~~~~~~~~~~

=================== ============================================
Byte address        Contents
=================== ============================================
0x0000 to 0x0FFF    global registers
0x1000 to 0x1FFF    slice 0 window
0x1000 + 0x1000 n   slice n window, n = 0 to 7
0x8000 to 0x8FFF    slice 7 window
0x9000 to 0xFFFF    not mapped (SLVERR)
=================== ============================================

Within a slice window, word address w = address[11:2] selects the register.
The byte address of word w of slice n is 0x1000 + 0x1000 n + 4 w.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - CONTROL
     - RW
     - [0] tick_enable (1). Ticks are issued only while it is 1.
   * - 0x004
     - TICK_PERIOD
     - RW
     - [15:0] core cycles per tick (900). A value below 16 acts as 16.
   * - 0x008
     - STATUS
     - RO
     - [7:0] bit n is set when slice n has finished its init (0).
       [15:8] bit 8+n is a copy of SLICE_STATUS[16] of slice n (0).
   * - 0x00C
     - RATE_ZERO_CLEAR
     - WO
     - [7:0] writing 1 to bit n clears SLICE_STATUS[16] of slice n and
       STATUS[8+n]. Reads 0.
   * - 0x010
     - ACCEPTED
     - RO
     - [31:0] descriptors accepted at ingress (0)
   * - 0x014
     - RELEASED
     - RO
     - [31:0] descriptors released at egress (0)
   * - 0x018
     - TICKS
     - RO
     - [31:0] ticks issued (0)

Unlisted bits read 0. The counters wrap at 2^32. A new period written to
TICK_PERIOD applies from the next tick. The interval that is running when
you write it ends at the old period. When you set tick_enable to 0 no tick
is issued, and when you set it to 1 again the next tick comes one full period
later. The top reads SLICE_STATUS of slices 0 to 7 in turn whenever no AXI access
to a slice is open, and copies bit 16 of slice n into STATUS[8+n]. STATUS
therefore follows a slice's rate-zero bit within 40 ``clk`` cycles, plus the
time of any AXI access to a slice in between. An AXI
access to a slice window waits for at most one of these reads. A write to
RATE_ZERO_CLEAR clears bit 16 in each slice named in it, one slice after the
other, and its response follows the last slice's answer.

Slice registers
~~~~~~~~~~~~~~~

In the table, s is a session (0 to 127) and b a bearer (0 to 3).

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 56

   * - Word w
     - Name
     - Access
     - Fields (value after init)
   * - 2 s
     - SESSION_CONFIG[s]
     - RW
     - [11:0] rate in bytes per tick (0).
       [31:12] burst in bytes (0).
   * - 2 s + 1
     - SESSION_STATE[s]
     - RO
     - [20:0] level in bytes, two's complement (0).
       [23:21] copies of bit 20.
       [24] the session is in the wheel (0).
       [25] the session is in service (0).
       [26] the session waits in the wheel with a rate of 0 (0).
       [31:28] bit 28+b is set while bearer b holds queued descriptors (0).
   * - 0x100 + k
     - OVERHEAD[k]
     - RW
     - [7:0] encapsulation overhead k in bytes (0), k = 0 to 3.
   * - 0x108
     - SLICE_STATUS
     - RO, [16] W1C
     - [9:0] free descriptor entries (512).
       [16] the slice has held a session at the horizon because its rate is
       0 (0, sticky). Writing 1 to bit 16 clears it.
   * - 0x110
     - STAT_ENQUEUED
     - RO
     - [31:0] descriptors taken from the input FIFO (0).
   * - 0x111
     - STAT_PASSED
     - RO
     - [31:0] descriptors that passed without queueing (0).
   * - 0x112
     - STAT_QUEUED
     - RO
     - [31:0] descriptors queued (0).
   * - 0x113
     - STAT_DEQUEUED
     - RO
     - [31:0] descriptors dequeued by the scheduler (0).
   * - 0x200 + 4 s + b
     - BEARER_CONFIG[s][b]
     - RW, [27:18] RO
     - [15:0] quantum in bytes (0).
       [17:16] encapsulation overhead select (0).
       [27:18] descriptors queued on the bearer (0).

Unlisted bits and words read 0, and writes to them are ignored. The
statistics counters wrap at 2^32. The level reported in SESSION_STATE is the
level after the session's last bucket operation, without the refill since.

A write to SESSION_CONFIG keeps the level and the last-update tick. The
overhead words and the overhead select are stored and read back. The frozen
design charges no overhead, so they have no effect until the late change
(specification, section The late change).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write presented in one cycle
     - The write is taken first. The read follows after the write's response.
   * - a second AXI request while one is open
     - It waits until the open one's response handshake.
   * - SESSION_CONFIG write and a descriptor of the same session
     - A descriptor presented after the write response uses the new rate and burst. For one presented earlier the order is free. No write is lost or undone by a later packet.
   * - SESSION_CONFIG write to a session that waits in the wheel
     - The new values apply from the session's next bucket operation. The session is taken again and inserted with the new rate.
   * - burst written below the present level
     - The level is capped to the new burst at the session's next bucket operation.
   * - BEARER_CONFIG write while the bearer has traffic or is in service
     - No write is lost. The new quantum applies from the next visit to the bearer that starts after the response. The queued count is not changed by the write.
   * - read of SESSION_STATE, BEARER_CONFIG or a counter under traffic
     - The value at some cycle between the acceptance of the read and its response.
   * - read after a write of the same register
     - The read returns the written value.
   * - slice window access during the slice's init
     - Accepted, and answered once the init has ended.
   * - any AXI access during the reset stretch
     - Not accepted. The ready outputs are low.
   * - rate-zero report and RATE_ZERO_CLEAR in one cycle
     - The slice's bit stays set, and the next read of SLICE_STATUS copies it into STATUS.
   * - TICK_PERIOD write while ticking
     - The running interval ends at the old period.
   * - descriptor for a slice without a free input place
     - It waits at the head and stops ingress for every context.

Encapsulation overhead (ECO database)
-------------------------------------

This section applies to the ECO database, which the late change builds from
the frozen design with the patch in ``eco/`` (specification of the patched
copy, section Encapsulation overhead). In the frozen database the same words
are stored and read back, and they change no charge.

In the ECO database both the bucket and the deficit charge every packet
``length + OVERHEAD[select]``, where ``select`` is BEARER_CONFIG[17:16] of
the packet's bearer. The largest charge is 16,383 + 255 = 16,638 bytes.

Each slice window holds its own four overheads:

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Register
     - Byte address in slice n
     - Fields (value after init)
   * - OVERHEAD[k], k = 0 to 3
     - 0x1400 + 0x1000 n + 4 k (word 0x100 + k)
     - [7:0] overhead in bytes, 0 to 255 (0). [31:8] read 0, and their
       write data is ignored.
   * - BEARER_CONFIG[s][b]
     - 0x1800 + 0x1000 n + 16 s + 4 b (word 0x200 + 4 s + b)
     - [17:16] overhead select (0), as in section Slice registers.

Slice 0's overheads are at 0x1400 to 0x140C and slice 7's at 0x8400 to
0x840C. The top has no broadcast write, so you set one overhead in all eight
slices with eight writes, one to each window, and all four in every slice
with 32 writes. After reset every overhead is 0, which charges the length
alone, as the frozen design does.

A written overhead applies to every charge that the slice forms in the
cycle of its answer to the write or later. The AXI write response follows
that answer, so every descriptor that you present after the response is
charged with the new value. A queued descriptor is charged when it is
dequeued, with the overhead and select of that time. A select write is an
operation of the slice's ordered pipeline, and every later operation of the
bearer uses the new select. Slices take a value one after another as you
write them, so until the eighth write two slices can charge a select
differently.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - OVERHEAD write while a descriptor of a bearer with that select is in
       flight
     - The descriptor is charged with the old or the new overhead, and the
       bucket and the deficit take the same value. A descriptor presented
       after the write response is charged with the new value.
   * - BEARER_CONFIG write of the select while the bearer holds queued
       descriptors
     - Each queued descriptor is charged at its dequeue with the select of
       that time. The write is not lost while the bearer is in service.
   * - select or overhead change between two dequeues of one visit
     - The next dequeue's charge uses the new value for both its deficit
       test and its bucket charge. A visit that no longer covers the head
       packet ends, and the next visit adds the quantum.
   * - overhead 255 with a length of 16,383
     - The charge is 16,638 bytes, which the effective quantum of
       16,638 bytes covers, so every visit to the bearer dequeues at least
       this packet.

Reset
-----

``rst_n`` is the only reset. It is active low and sampled on ``clk``. It
resets the ``clk`` logic and the ``axi_clk`` logic together. There is no
reset of one clock domain alone.

The top stretches any assertion of ``rst_n``, even one of a single cycle.
The stretched reset stays asserted while ``rst_n`` is sampled low and for 16
``clk`` cycles after it is sampled high. It then passes two register stages,
whose last stage resets the top's logic and drives the ``rst_n`` of all eight
slices. The top's logic leaves reset 19 ``clk`` cycles after the first cycle
in which ``rst_n`` is high. Each slice registers its ``rst_n`` once more, so
its logic leaves reset one cycle after the top's. The AXI slave leaves reset
in the same cycle as the top's logic or one ``clk`` cycle later. The stretch
holds the AXI slave in reset for at least 8 ``axi_clk`` edges, and it covers
the slices' reset, so no credit from before a reset is counted after it.
While the reset is asserted:

* ``in_ready`` and ``out_valid`` are low from the cycle after the first
  ``clk`` edge at which ``rst_n`` is sampled low, and ``s_axi_awready``,
  ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
  from the first ``axi_clk`` edge after that edge, until the reset ends,
* every descriptor inside the block is discarded,
* an open AXI transaction is dropped without a response, so the AXI master
  must be reset with the block,
* the registers take their reset values,
* ``pb_out`` keeps carrying ``pb_in`` two cycles late.

After reset each slice runs its init, which clears the session and bearer
memories and links the free list. The init takes at most 300 ``clk`` cycles.
A slice returns its first credits to the top only when its init ends, and
``in_ready`` stays low until every slice has returned its first credit.
STATUS[n] is set when slice n ends its init.

Your first accesses after reset complete as follows, counted from the first
cycle in which ``rst_n`` is sampled high:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Access in the first cycle
     - Completes
   * - descriptor at ``in_*``
     - accepted after the stretch and the init of every slice, within 330 ``clk`` cycles
   * - read or write of a global register
     - completed after the stretch, within 16 ``axi_clk`` cycles, except a write to RATE_ZERO_CLEAR that names a slice, which completes after the init of the slices named, within 340 ``clk`` cycles
   * - read or write of a slice window
     - accepted after the stretch and answered after the init of that slice, within 340 ``clk`` cycles

Slice ports
-----------

These ports are inside ``ambr_top``. You drive them when you test a slice
alone. Every slice port is driven by a register or drives a register, with at
most one gate between.

================== ===== ====== =============================================
Port               Dir   Width  Function
================== ===== ====== =============================================
clk                in    1      core clock
rst_n              in    1      reset from the top's reset pipe, active low
in_valid           in    1      descriptor valid
in_data            in    46     descriptor
in_credit          out   1      one input place freed
out_valid          out   1      released descriptor valid
out_data           out   46     released descriptor
out_credit         in    1      one place freed in the top's egress buffer
cfg_req_valid      in    1      configuration request
cfg_req_write      in    1      1 for a write, 0 for a read
cfg_req_addr       in    10     word address w in the slice window
cfg_req_wdata      in    32     write data
cfg_rsp_valid      out   1      answer to a request
cfg_rsp_rdata      out   32     read data
tick               in    1      time base pulse
scan_en            in    1      scan enable
scan_in            in    4      scan chain inputs
scan_out           out   4      scan chain outputs
================== ===== ====== =============================================

Ingress credits
~~~~~~~~~~~~~~~

The slice has an input FIFO of 8 descriptors. The top keeps one credit
counter per slice. It is 0 after reset and counts up by one for each cycle in
which ``in_credit`` is high. The top raises ``in_valid`` for one cycle per
descriptor, with ``in_data`` valid in that cycle, and only while it holds a
credit. Each descriptor sent costs one credit.

When its init ends the slice raises ``in_credit`` for 8 consecutive cycles.
After that it raises ``in_credit`` for one cycle each time a descriptor
leaves its input FIFO. The top holds at most 8 credits for a
slice.

Egress credits
~~~~~~~~~~~~~~

The slice keeps an egress credit counter. It is 0 after reset and counts up
by one for each cycle in which ``out_credit`` is high. The slice raises
``out_valid`` for one cycle per descriptor, with ``out_data`` valid in that
cycle, and only while it holds a credit.

The top pulses ``out_credit`` once per entry of its egress buffer for that
slice, one pulse per cycle, starting in the first cycle after reset. It
pulses once more each time an entry is freed. The buffer has 4 entries
(top-level micro-architecture, section Egress), so the slice holds at most
4 credits. The slice must count a pulse in every cycle after its
``rst_n`` is sampled high, also in the cycle before its own logic leaves
reset and during its init.

Configuration requests
~~~~~~~~~~~~~~~~~~~~~~

The top sends a request by raising that slice's ``cfg_req_valid`` for one
cycle. ``cfg_req_write``, ``cfg_req_addr`` and ``cfg_req_wdata`` are valid in
that cycle. They are shared by all slices, and only the slice whose
``cfg_req_valid`` is high takes them.

The slice answers every request, read or write, with exactly one cycle of
``cfg_rsp_valid``. ``cfg_rsp_rdata`` carries the read data for a read and 0
for a write. It is 0 in every cycle in which ``cfg_rsp_valid`` is low, so the
top can OR the answers of all slices.

The slice stores a request in a one-entry register, also during its init,
and executes it only after the init ends. The top sends no new request to a
slice before that slice has answered the previous one. The top's reset
stretch covers the slice's reset, so no request reaches a slice in reset.

Time base
~~~~~~~~~

``tick`` is high for one cycle per tick. The top delivers it to every slice
with the same latency. The slice counts ticks from reset and takes its time
from that count.

Scan
----

In functional mode you must hold ``scan_en`` at 0. ``scan_in`` is then
ignored, and ``scan_out`` carries the last register of each chain, which has
no functional meaning. In the RTL the top joins each pair of slice chains,
and each slice ties its ``scan_out`` to 0, so ``scan_out`` reads 0 until the
chains are stitched after placement.

In scan shift you drive both clock ports with the 100 MHz shift clock and
hold ``scan_en`` at 1. The top has 16 chains from ``scan_in[k]`` to
``scan_out[k]``. Each slice has 4 chains from ``scan_in[j]`` to
``scan_out[j]``. Top chain 2n passes chains 0 and 1 of slice n, and top
chain 2n + 1 passes its chains 2 and 3. Each top chain also passes a share of
the top's own registers. Every register of both levels is on
a chain, including those behind clock gates, whose gates are held open by
``scan_en``.
