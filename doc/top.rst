Top-level micro-architecture
============================

The top level ``ambr_top`` holds the eight slices ``u_slice0`` to ``u_slice7`` and the logic between them and the block's ports.
It hashes each incoming descriptor to a slice, merges the slices' released descriptors onto one egress, hosts the AXI4-Lite slave and its configuration master, issues the time base and carries the packet-buffer write bus through two register stages.
Slices 0 to 3 form the north row and slices 4 to 7 the south row, so slices n and n + 4 share column n of the spine (Liger-AMBR architecture, section First floorplan).

Every unit runs on ``clk`` except the AXI4-Lite slave, which runs on ``axi_clk``.
The two clocks are synchronous, and every path between them is timed in one ``clk`` period.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``ambr_reset``
     - Stretches every reset, pipes it to the top's logic and the slices, and closes the ports.
   * - ``ambr_skid``
     - Two-entry skid buffer whose ready is a register. Used at ingress and egress.
   * - ``ambr_fifo``
     - Register FIFO in which a pop from an empty FIFO takes the entry pushed in the same cycle. Used for the egress buffers.
   * - ``ambr_ingress``
     - Ingress skid, slice hash, ingress credit counters and the distribution register.
   * - ``ambr_egress_column``
     - Egress buffers of the two slices of one column and their 2:1 round-robin merge.
   * - ``ambr_egress``
     - Four columns, the east merge over columns and the output skid.
   * - ``ambr_axi``
     - AXI4-Lite slave on ``axi_clk``.
   * - ``ambr_config``
     - Global registers and the configuration master to the slices, on ``clk``.
   * - ``ambr_tick``
     - Tick generator and its pipe to the slices.
   * - ``ambr_event_counter``
     - Clock-gated 32-bit counter of the ACCEPTED, RELEASED and TICKS registers.
   * - ``ambr_pbw_pipe``
     - The two stages of the packet-buffer write bus.

Descriptor pipeline
-------------------

A descriptor is accepted in the cycle in which ``in_valid`` and ``in_ready`` are both high.
The table follows one descriptor whose slice holds an ingress credit, whose session has tokens and whose bearer queue is empty, with ``out_ready`` high and no other traffic.
Cycle 0 is the acceptance cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the descriptor is
   * - 0
     - At the ports. It is written into the ingress skid.
   * - 1
     - Head of the ingress skid. The hash and the credit check select the slice, and the distribution register is loaded.
   * - 2
     - Distribution register. The slice's ``in_valid`` is high.
   * - 3 to 7
     - Inside the slice. Its ``out_valid`` is high in cycle 7.
   * - 8
     - Column register of the slice's column.
   * - 9
     - First entry of the output skid. ``out_valid`` is high.

The top takes 2 cycles at ingress and 2 at egress, and the slice takes 5.
The latency from acceptance to ``out_valid`` is therefore 9 cycles, against the limit of 10 in the Liger-AMBR requirements.

Ingress
-------

The ingress skid has two entries, and ``in_ready`` is the output of a register.
``in_ready`` is high when the skid will have a free entry in the next cycle and every slice has ended its init.
A slice has ended its init once it has returned its first ingress credit.

The slice of a descriptor is ``context[2:0] ^ context[5:3] ^ context[8:6]``.
The hash is taken as the descriptor enters the skid and is kept beside it, so the head's slice comes from a register.
The slice takes the local session from ``context[9:3]`` itself, and the descriptor travels unchanged.

The top keeps one credit counter per slice, with a range of 0 to 8, which is the depth of the slice's input FIFO.
Every counter is 0 after reset.
A one-cycle ``in_credit`` pulse adds one credit, and a descriptor sent to the slice takes one.
When its init ends, the slice pulses ``in_credit`` eight times.
The head is sent in the first cycle in which its slice holds a credit.
While its slice holds none, the head waits and the descriptors behind it wait too.
This head-of-line blocking is the stated behaviour when a slice is full.

The distribution register is one 46-bit bus with one valid bit per slice.
The bus runs east along the spine to every slice, and at most one valid bit is high in a cycle.
The skid and the distribution register together send one descriptor per cycle while the head's slice holds a credit.

Egress
------

Each slice sends a descriptor only while it holds an egress credit from the top.
The egress path has three levels of buffering.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Place
     - Entries
     - Credited to
   * - Egress buffer
     - Column, one per slice
     - 4
     - The slice, with ``out_credit``
   * - East buffer
     - East strip, one per column
     - 3
     - The column merge
   * - Output skid
     - East strip
     - 2
     - Its own registered ready

After reset the top pulses ``out_credit`` four times to every slice, one pulse per cycle.
It pulses ``out_credit`` once more for every descriptor that leaves the slice's egress buffer.
A descriptor that arrives at an empty egress buffer and is merged in the same cycle passes to the column register without being written.

Column merge
~~~~~~~~~~~~

Column n merges slices n and n + 4 with a 2:1 round-robin.
In each cycle in which the column holds an east credit, the merge takes one descriptor from a slice that holds data.
A slice holds data when its egress buffer is not empty or its ``out_valid`` is high.
When both slices hold data, the slice that was not taken last wins.
The chosen descriptor goes into the column register, which drives a 430 um wire to the east strip.

The column register also carries the number of the column's slices that held data in that cycle (0, 1 or 2).
It is updated in every cycle, whether or not a descriptor is sent.
The column starts with three east credits, spends one for every descriptor sent, and gets one back for every pulse from the east strip.

East merge
~~~~~~~~~~

A column is available at the east strip when its east buffer is not empty or its column register holds a descriptor.
A descriptor that finds its east buffer empty and is granted in the same cycle passes to the output skid without being written.
The east merge grants one column in each cycle in which the output skid has a free entry.

The round-robin gives each column one slot for every slice in it that holds data, so every backlogged slice gets one slot per round.
The weight of a column is 2 when it last reported two slices with data, and 1 otherwise.
The merge keeps a pointer to the current column and the number of slots that column has had in the current round.

1. The merge takes the first available column in the order pointer, pointer + 1, pointer + 2, pointer + 3, modulo 4.
2. When that column is the pointer's column, it gets one more slot. The pointer moves to the next column once the column has had as many slots as its weight.
3. When it is another column, that column gets its first slot. The pointer moves to it if its weight is 2, and past it otherwise.

The table shows the case of Liger-AMBR design review, DR-5, with slices 0, 4 and 1 backlogged and ``out_ready`` high.
Column 0 reports two slices and column 1 reports one.
Column 0's own merge alternates between slices 0 and 4.

.. list-table::
   :header-rows: 1

   * - Slot
     - Pointer, slots taken
     - Granted column
     - Slice released
   * - 1
     - 0, 0
     - 0
     - 0
   * - 2
     - 0, 1
     - 0
     - 4
   * - 3
     - 1, 0
     - 1
     - 1
   * - 4
     - 2, 0
     - 0
     - 0
   * - 5
     - 0, 1
     - 0
     - 4
   * - 6
     - 1, 0
     - 1
     - 1

Every round of three slots releases one descriptor from each of slices 0, 4 and 1.
A 4:1 round-robin over columns would have given slice 1 half of the slots.

The east strip pulses the column's credit wire once for every descriptor that it takes from that column.
It counts released descriptors in the RELEASED register.

Output skid
~~~~~~~~~~~

The output skid has two entries, and ``out_valid`` and ``out_data`` are outputs of registers.
The east merge writes into the skid when it has a free entry at the start of the cycle.
That rule sustains one descriptor per cycle with ``out_ready`` high, and ``out_ready`` reaches only the skid's own registers.

Buffer depths
~~~~~~~~~~~~~

Every depth covers its credit loop, so one column and one slice can each release one descriptor per cycle.

* The east credit loop takes 3 cycles: the column decides, the east strip takes the descriptor, and the credit pulse reaches the column's counter. The east buffer therefore has 3 entries.
* The egress credit loop takes 4 cycles, because the slice registers ``out_credit`` before it counts it. The egress buffer therefore has 4 entries.
* Ingress credits follow the slice's input FIFO, whose depth of 8 covers the slice's own loop (Liger-AMBR architecture, section Slice).

Configuration
-------------

The AXI4-Lite slave in ``ambr_axi`` runs on ``axi_clk``.
The global registers and the configuration master in ``ambr_config`` run on ``clk``.
Every access, to a global register or to a slice, goes from the slave to the configuration master as one request and comes back as one response.
One access is in progress at a time.

AXI slave
~~~~~~~~~

The slave waits until ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high before it takes a write, so the address and the data are taken in one cycle.
Its ready outputs are registers.

.. list-table::
   :header-rows: 1

   * - State
     - Outputs high
     - Next state
   * - IDLE
     - None
     - WRITE_ACCEPT when ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, else READ_ACCEPT when ``s_axi_arvalid`` is high
   * - WRITE_ACCEPT
     - ``s_axi_awready``, ``s_axi_wready``
     - WAIT, with the address, data and strobes stored and a request sent
   * - READ_ACCEPT
     - ``s_axi_arready``
     - WAIT, with the address stored and a request sent
   * - WAIT
     - None
     - WRITE_RESPONSE or READ_RESPONSE when the response arrives
   * - WRITE_RESPONSE
     - ``s_axi_bvalid``
     - IDLE when ``s_axi_bready`` is high
   * - READ_RESPONSE
     - ``s_axi_rvalid``
     - IDLE when ``s_axi_rready`` is high

When a read and a write are presented in the same cycle, the write is taken first.
The read is taken in the cycle after the write's response has been accepted.
A read that follows a write to the same address therefore returns the written value.

Configuration master
~~~~~~~~~~~~~~~~~~~~

The configuration master decodes each new request from the slave.

* A global address other than RATE_ZERO_CLEAR is served in the cycle in which the request is seen. A write changes the register, and the response follows.
* A slice address sends one request to that slice. The master pulses that slice's ``cfg_req_valid`` for one cycle, with ``cfg_req_write``, ``cfg_req_addr`` and ``cfg_req_wdata`` shared by every slice, and waits for the answer.
* An address from 0x9000, or a write with strobes other than 0xF, is answered with SLVERR and changes nothing.

The slices' answers are OR-combined in two stages.
A register in each column takes the OR of the column's two slices, and the master ORs the four column registers when it takes the answer.
A slice drives ``cfg_rsp_rdata`` to 0 whenever ``cfg_rsp_valid`` is 0, so the OR returns the answering slice's data.
The master holds each request until the slice answers, and it has one slice request out at a time.
A slice that is still in its init keeps the request and answers once its init ends.

Rate-zero status
~~~~~~~~~~~~~~~~

A slice reports a rate-zero hold only in bit 16 of its own SLICE_STATUS register, and it has no port for it.
The master therefore reads SLICE_STATUS of slices 0 to 7 in turn whenever the slice bus is free, and copies bit 16 of slice n into STATUS[8 + n].
One read takes 5 cycles, so STATUS follows a slice's bit within about 40 cycles.
An AXI access to a slice waits for at most one of these reads.
Global registers are served while a read is out.

A write to RATE_ZERO_CLEAR writes 1 to bit 16 of SLICE_STATUS in every slice whose bit is set in the written value, one slice after the other.
STATUS[8 + n] is cleared when slice n answers, and the AXI response follows the last answer.
A hold that a slice reports in the cycle of its clear keeps its bit set, as the slice defines it, and the next read copies it into STATUS.

Clock crossing
~~~~~~~~~~~~~~

Every rising edge of ``axi_clk`` lies on a rising edge of ``clk``, so the two domains are timed together with no synchronizer.
A pulse could be missed or seen twice by the other domain, depending on which ``clk`` edge of the ``axi_clk`` period it falls on.
Requests and responses are therefore sent as toggles.

* The slave stores the request's fields and inverts its request toggle on the same ``axi_clk`` edge. The master compares the toggle with its own copy in every ``clk`` cycle, takes the request when they differ and then copies it.
* The master writes the response data and inverts its response toggle on the same ``clk`` edge. The slave compares the toggle with its own copy on every ``axi_clk`` edge.

A toggle and its data change on the same edge and are held until the other side has answered, so the receiver sees them together.
A value launched on the ``clk`` edge between two ``axi_clk`` edges is captured one ``clk`` period later, so every path between the domains is timed in 1.111 ns.

Time base
---------

``ambr_tick`` counts core cycles down from TICK_PERIOD - 1 and issues a tick when the count reaches 0.
A TICK_PERIOD below 16 is taken as 16, and a new value applies from the next tick.
While CONTROL.tick_enable is 0 no tick is issued, and the count restarts from the full period when it returns to 1.
A tick goes through one register and then one register per slice, so every slice sees it 2 cycles after the count reaches 0.
The TICKS register counts the ticks issued.

Timing across the spine
-----------------------

Every signal that crosses the 430 um spine starts and ends at a register.
The distribution bus, the configuration requests, the ticks and the resets run from a register to the slices with no logic.
The credits and the configuration answers run into counters and OR gates a few levels deep.

The egress carries the deepest logic on long wires.
The column merge sits between the slice outputs and the column register, and the east merge between the column register and the output skid.
The 430 um from column 0 to the east strip can be split between these two cycles by where the column registers are placed.

Packet-buffer write bus
-----------------------

``pb_out`` is ``pb_in`` delayed by exactly 2 ``clk`` cycles.
The two stages hold 576 registers each, have no reset and are never clock-gated.

Reset
-----

``rst_n`` is sampled by one register on ``clk``.
Any sampled low, even a single cycle, starts the reset stretch, and every further sampled low restarts it.
The stretched reset stays asserted while ``rst_n`` is low and for 16 ``clk`` cycles after it returns high.

The stretched reset then passes two register stages.
The last stage drives the top's own logic and the ``rst_n`` of all eight slices.
Each slice registers its ``rst_n`` once more, so its logic enters and leaves reset one cycle after the top's.
The top's first ``out_credit`` pulse reaches a slice in that cycle, and the slice counts it.
The top and the slices are in reset together for at least 15 cycles, so no credit returned before a reset is counted after it.
Every descriptor held in the top or the slices when reset is asserted is lost.

The stages delay the reset of the logic by 3 cycles, so the ports are closed by a faster path.
The registers of ``in_ready`` and ``out_valid`` take ``rst_n`` itself, so both are low from the cycle after the first ``clk`` edge at which ``rst_n`` is low.
They stay low until the last stage has left reset.
The AXI slave is held in reset by the same condition on every ``axi_clk`` edge.
A ``rst_n`` low between two ``axi_clk`` edges is still in the sample register at the next edge, so the slave never misses it.
The slave leaves reset in the same ``clk`` cycle as the top's logic, or one cycle later when that cycle does not end on an ``axi_clk`` edge.

First cycle after reset
~~~~~~~~~~~~~~~~~~~~~~~

In the first cycle after reset every counter is 0, every buffer is empty and CONTROL and TICK_PERIOD hold their reset values.
The top's logic and the slices leave reset 19 ``clk`` cycles after the first cycle in which ``rst_n`` is high.

* ``in_ready`` stays low until every slice has returned its first ingress credit, which it does when its init ends.
* The egress buffers send their first ``out_credit`` pulses in the first cycle after reset, and every slice holds 4 egress credits 6 cycles later.
* The AXI slave's ready outputs rise in response to a request from the first ``axi_clk`` cycle after its reset ends. A request to a slice that is still in its init is answered once the init ends, and a request to a global register is answered at once.

Clock gating and scan
---------------------

The request and response registers on both sides of the clock crossing, the slice request registers, the global registers and the three event counters are clock-gated through ``ambr_clock_gate``.
Each gate is enabled in every reset cycle, so its registers take their reset values.
Every clock gate's test enable is ``scan_en``.

Each top scan chain ``scan_in[k]`` runs through two chains of slice k / 2 and out at ``scan_out[k]``.
Chain 2n passes slice n's chains 0 and 1, and chain 2n + 1 passes its chains 2 and 3.
The top's own registers are added to the chains after placement.

Layout
------

The floorplan document derives the die, the spine and the power grid.
This section gives what the top's own layout measured (runs/route_top_2.rst, commit 82e88a0).
Figures that cross a slice rest on the slice's abstract and timing views, and the SRAMs inside the slices have typical timing only, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 455.76 x 302.4 um, the slices 123,036 um2 of its 137,822 um2
   * - Spine
     - 11.88 um, 689 horizontal tracks a cut, at most 476 nets crossing one
   * - Global route overflow, detailed route markers
     - 132 tracks, 0
   * - clk tree at SS, top's registers
     - -2.2 to +17.5 ps about their mean of 449.7 ps
   * - axi_clk tree at SS
     - mean 446.3 ps, 3.4 ps before clk's, through 20 buffers at its port
   * - Slices' registers at SS
     - +0.5 to +4.2 ps from the top's mean (window 55.6 ps)
   * - Flow's final slack
     - setup +9.6 ps at SS, hold +25.1 ps at SS and +7.3 ps at FF

A slice's insertion delay is 218 ps at SS by its view, and its clock pin arrives 232 to 236 ps after the root.
The tree reaches the slices' pins sooner than the top's registers, so each branch that leaves the paths to the slices carries two more buffers.
