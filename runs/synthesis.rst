Trial synthesis and the wheel size
==================================

The wheel's slot count moves the slice's size more than any other parameter
(Liger-AMBR requirements). The architecture plans 24,000 cells per slice and
accepts 32 to 128 slots once trial synthesis is in (Liger-AMBR architecture,
section First floorplan; Liger-AMBR design review, DR-9). This record gives the
slice's size at three slot counts and the value that the RTL should take as
its default.

What was run
------------

The RTL of commit 6fddb84, from a clean copy of that commit, was synthesized
three times with ``make synth-slice-trial WHEEL_SLOTS=N``. Each trial
overrides the parameter at synthesis time only. Synthesis ran at the SS
corner with LVT cells, the functional-mode constraints of the slice and the
SRAMs' typical view. The top of the same commit was synthesized with
``make synth-top``, each slice a black box. The tools README names the
program and its settings, and ``tools/logs/synthesis_trials.txt`` holds the
lines of the logs that the figures below come from.

Every slack below is the synthesis estimate of the layout under the slice's
constraints (1,111 ps, 33 ps of uncertainty, 5% derate, 722 ps outside each
port). It rests on estimated wires, ideal clocks and a typical-only SRAM
model, so it is an estimate. No layout was run for this record.

Slice size by slot count
------------------------

=====  ======  ======  ==========  ==========  ===========  ===========
Slots  Cells   Flops   Area (um2)  SRAM area   Wheel cells  Worst slack
                                   (um2)                    (ps)
=====  ======  ======  ==========  ==========  ===========  ===========
64     46,678  11,694  9,443.2     2,820.7     30,165       +20
48     35,972  9,630   8,345.3     2,820.7     20,052       +1
32     32,327  7,565   7,386.6     2,820.7     16,298       +18
=====  ======  ======  ==========  ==========  ===========  ===========

Cells count the seven SRAM instances. Every cell is LVT, so SLVT is 0% of
cells. A fourth build at 32 slots, allowed SLVT beside LVT, put 2,148 cells
(6.9%) in SLVT for 6 ps more slack (+24 ps), well inside the policy of 25%.
Synthesis stays LVT, and SLVT is left to timing repair in layout.

The wheel costs 3.7 to 4.1 cells per bit of its row bitmaps: the register,
an inverter for its polarity, and the set and clear logic. The rest of the
slice is about 16,000 cells at any slot count. No legal slot count reaches
24,000 cells: that would take about 16 slots.

Recommendation
--------------

Set the default of WHEEL_SLOTS to 32, the legal value nearest 24,000 cells.
The slice is then 32,327 cells, 35% above the plan, and 7,387 um2, of which
4,566 um2 are standard cells. At 54% utilization that needs 13,680 um2 of
core, within 1% of the planned 100 x 136 um outline. The top instantiates
the slice without an override.

The horizon falls from 63 to 31 ticks. A session that needs more than 31
ticks of refill is released and inserted again, which costs an issue cycle
each time (Specification, section Timing wheel). At the reset tick period of
900 cycles that is at most 128 / (31 x 900), or 0.5% of the issue cycles, and
(WHEEL_SLOTS - 1) x TICK_PERIOD = 27,900 cycles stays far above the 1,024
that the specification asks for.

Cells per unit at 32 slots
--------------------------

==================  =========  ======  =====  ==========
Unit                Instances  Cells   Flops  Area (um2)
==================  =========  ======  =====  ==========
slc_wheel           1          16,298  4,470  2,330.0
slc_bqm             1          4,197   1,072  2,000.2
slc_bucket          1          1,920   501    643.4
slc_drr             1          1,687   341    236.0
slc_cfg             1          957     248    141.9
slc_ingress         1          878     430    186.8
slc_egress          1          667     242    123.6
slc_dstore          1          579     40     1,163.5
slc_issue           1          467     220    89.0
ambr_clock_gate     40         87      0      15.8
ambr_slice          1          32,327  7,565  7,386.6
==================  =========  ======  =====  ==========

Each unit counts the SRAM wrappers and clock gates below it: slc_bqm holds
the two bearer SRAMs, slc_dstore the four descriptor SRAMs, slc_bucket the
session SRAM. The other 4,677 cells stand at the slice's own level: logic
that synthesis optimized across the borders of units and left to none of
them.

The top is 13,388 cells, 4,284 flops and 2,055.2 um2 without its slices,
against 15,000 planned.

Worst setup paths at SS
-----------------------

At 32 slots every path meets the clock in the estimate, but the closest are
within the 3% (33 ps) by which layouts usually part from it:

=============================  ==============================  ======
From                           To                              Slack
=============================  ==============================  ======
``u_bqm/p2_near_q``            ``u_bucket/p3_word_q[17]``      +18 ps
``u_bucket/p2_near_q``         ``u_bucket/p3_word_q[12]``      +20 ps
``u_wheel/stage_q[2][11]``     ``u_wheel/stage_q[3][21]``      +21 ps
=============================  ==============================  ======

At the other slot counts the worst paths are ``u_drr/take_pointer_q`` to
``u_wheel/due_q`` (48 slots, +1 ps) and ``u_issue/p3_q`` to the descriptor
SRAMs' read address (64 slots, +24 ps).

These units need RTL pipelining before layout:

* slc_bqm and slc_bucket: the session-matched forwarding into
  ``p3_word_q`` is the near forward of the one-cycle loop. It can't take a
  stage, so its select must come from registers.
* slc_wheel: the divider does two quotient bits per stage. Give it a stage
  more, and register the due-bitmap clear that the scheduler's take pointer
  decodes. Both lie outside the bucket loop.
* slc_dstore: the read address of the descriptor SRAMs comes through logic
  from ``u_issue/p3_q``. Register it.
* slc_wheel: ``next_row_q[insert_row]`` can read past the last of the 63
  rows, which leaves that read undefined. Use a row count that is a power of
  two, or bound the index explicitly.
* ambr_egress_column (top): with the slice as a black box, the merge after
  ``out_valid`` of a slice takes about 610 ps. Each slice port should meet a
  register of the top with at most one gate between.

Equivalence
-----------

``make equivalence-slice`` proved the slice netlist at 64 slots of commit
6fddb84 equal to its RTL, SRAMs compared at their pins, in 78 s. The job
names ``rst_n`` low for two cycles, because without a reset the search found
no relation between the registers in 13 minutes. At that commit it also let
an x of the RTL take any value, because the wheel read one row index past
its last row.

Commit ad1bf83 finds the wheel's falling row by comparison, so the RTL holds
no such read. The job then runs with x left free. On the 32-slot netlist of
that commit it gives EQUIVALENT in 16 s. The same netlist with one AND gate
of slc_bucket changed to an OR gives NOT-EQUIVALENT in 6 minutes, so the job
can fail. Before the change, with x taken as any value, that fault and an
inverter on ``out_data[0]`` made a buffer got no answer within 15 minutes.

Not checked here
----------------

* Hold, clock trees and scan: none of them exist before layout.
* The slice's size after scan swap, tree and repair, which add 8 to 24% of
  area on this kit.
