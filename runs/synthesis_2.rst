Synthesis 2: the wheel stored by session
========================================

The slice was 32,069 cells after synthesis in release 1.1, 34% above the
planned 24,000, and its wheel took 16,135 of them: 31 rows of 128-bit
session bitmaps at 3.7 to 4.1 cells a bit (run record Trial synthesis and
the wheel size). A session waits in at most one row, so the wheel now keeps
for each session the number of its row (5 bits) and a waiting bit, and
compares the row numbers with the falling row on each tick (slice
micro-architecture, section Timing wheel). WHEEL_SLOTS stays 32, and the
function is unchanged (run record Wheel comparison 1).

What was run
------------

``make synth-slice`` on the release 2.0 RTL freeze, commit 3538759, at the SS corner with LVT cells,
the slice's functional constraints and the SRAMs' typical view, as in
release 1.1. ``make synth-top`` then synthesized the top on the new slice's
slow view, each slice a black box. The release 1.1 figures are the same
targets on commit e351763. The unit table is ``tools/synth_counts.py`` on
synthesis's cell list; slacks are synthesis estimates.

Cells by unit
-------------

================== ========= ============= ============= =========== ===========
Unit               Instances Cells, 1.1    Cells, now    Flops, 1.1  Flops, now
================== ========= ============= ============= =========== ===========
slc_wheel          1         16,135        4,624         4,470       1,244
slc_bqm            1         4,185         3,963         1,072       1,072
slc_bucket         1         1,910         1,879         501         501
slc_drr            1         1,642         1,711         341         341
slc_cfg            1         957           969           248         248
slc_ingress        1         877           874           430         430
slc_egress         1         639           664           242         242
slc_dstore         1         581           572           40          40
slc_issue          1         465           464           220         220
ambr_clock_gate    40 / 137  84            149           0           0
ambr_slice         1         32,069        20,402        7,565       4,339
================== ========= ============= ============= =========== ===========

The cells count the seven SRAMs. Units other than the wheel move by up to
222 cells (``slc_bqm``), as synthesis optimizes across their borders
differently. The wheel's 4,624 cells are 1,244 flops (640 row numbers, 128 waiting bits, the
due and membership bitmaps, the divider and the pointers), 128 clock gates
and about 3,250 gates, most of them the 128 comparisons of 5 bits and the
set and clear logic of the three bitmaps.

===================================== ============= ==============
Figure                                Release 1.1   Now
===================================== ============= ==============
slice, standard cells                 32,062        20,395
slice, area without SRAMs (um2)       4,566         2,971
slice, estimated slack (ps)           +18           +16
top's own cells                       13,313        13,218
block, standard cells                 269,809       176,378
===================================== ============= ==============

Against the plan, the slice is 20,395 standard cells for 24,000 planned
(15% below), and the block after synthesis 176,378 for the requirements'
estimate of about 207,000 placed cells. Placement adds scan flops of the
same count, clock trees, port buffers and hold buffers: the routed slice of
release 1.1 had 35,349 standard cells from 32,062. The routed figures of
the new slice and block are in the README's section on release 2.0.

The worst estimated path is ``u_bqm/p2_near_q`` to ``u_bucket/p3_word_q``,
the near forward of the bucket loop, as in release 1.1 (+18 ps there, +16
ps now). The commit before the freeze, b75fb64, differed only in the wheel's
membership update (design review, case W-9) and gave 20,910 cells, 7 ps of
estimated slack and the same outline.

Outline
-------

``floorplan/slice_floorplan.py`` measures the netlist with every flop at
its scan flop's area: 3,287 um2 of cells and 2,889 um2 of SRAMs. At 54%
utilization with the die's 1.5:1 that gives a slice of 93.744 x 128.52 um
(12,048 um2), 53.4% of its core, against 106.272 x 144.72 um (15,380 um2)
in release 1.1. The top's generator places two rows of four such slices
and gives a die of 405.648 x 270.0 um (109,525 um2, 1.50:1), against
455.76 x 302.4 um (137,822 um2).

Not checked here
----------------

Synthesis's slack rests on estimated wires, ideal clocks and the SRAMs'
typical-only model, so it is an estimate. The layout's figures are in the
sign-off runs.
