Top hold 1: why sign-off read hold between the clocks below the router
========================================================================

Release 2.0's first pass (run record Release 2.0 pass 1) signed off the
top's hold at FF at +0.9 ps (``s_axi_wdata[5]`` to
``u_axi.request_wdata_q[5]``), where release 1.1 had +2.5 ps, and sign-off
read one path from ``clk`` to ``axi_clk`` 3.7 ps below the router's last
reading. The budget stage and the ECO top then gave the paths between the
two clocks 5 ps of extra hold uncertainty. This record finds the cause of
the difference and replaces that margin with a fix at the cause, adopted
as commit 32d1923.

Method
------

All readings are of the top's layout of the first pass (the budget
stage's ``6_final``, the layout that sign-off read), at FF in the
functional mode, with the top's SDC and propagated clocks. Each SPEF was
timed by OpenROAD's STA with the FF Liberty files that sign-off loads, so
that only the parasitics differ.

Cause
-----

Sign-off extracts with OpenROAD after setting each cut layer's resistance
(V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3). The platform's
``setRC.tcl`` gives the same values, but only to the estimator
(``set_layer_rc -via``); the technology LEF gives the cut layers no
resistance. The router's extraction (``extract_parasitics`` with the
platform's rules) therefore draws every via at 0 ohm, and so did every
step of the flow that timed routed wires.

================================== ============ ============ ============== ===========
Extraction of the same layout      axi_clk tree clk tree     worst hold     wdata[5]
                                   min latency  min latency  at FF          hold at FF
================================== ============ ============ ============== ===========
OpenROAD, vias at 0 ohm            205.64 ps    113.91 ps    +2.32 ps       +2.81 ps
OpenROAD, cut resistances set      213.40 ps    123.19 ps    +0.86 ps       +0.86 ps
router, its rules                  203.37 ps    116.85 ps    +2.87 ps       +2.87 ps
router, ``-lef_res`` with cuts set 204.12 ps    116.87 ps    +2.75 ps       +2.75 ps
================================== ============ ============ ============== ===========

The SPEF of the second row has the size of sign-off's FF SPEF to the byte
(33,820,746), and its readings are sign-off's (+0.9 ps at
``s_axi_wdata[5]``). The vias add 7.8 ps to ``axi_clk``'s tree and 9.3 ps
to ``clk``'s at their nearest registers. The two trees part at their
ports, so the added delays do not cancel on a path between the clocks,
and the AXI inputs' budgets count from ``axi_clk``'s mean arrival, which
moves with them. The router's extraction cannot take the vias' resistance:
with ``-lef_res`` and the cut layers set, it moved the tree by 0.75 ps.

On sign-off's own SPEF the router's STA read ``s_axi_wdata[5]`` at
+1.24 ps, 0.4 ps above OpenROAD's STA. That part of the difference is the
timers' own.

Fix
---

``flow/rc_spef.tcl`` extracts a routed layout in OpenROAD as sign-off does:
it reads the layout as DEF, gives each cut layer the resistance of the
platform's ``setRC.tcl`` and writes the SPEF. The hold step of the budget
stage and of the ECO top reads that SPEF before the top's own SDC (so that
the port budgets count from the clock arrivals on those wires), mends
only the ends under 3 ps (``TOP_HOLD_MARGIN``, the routed repair's margin,
which covers the timers' 0.4 ps and the routing of the new buffers), and
extracts again in the same way after routing them. The 5 ps of clock-pair
uncertainty is gone.

Result
------

On the layout of commit 32d1923 (``make layout`` at the top's five
threads), the hold step read the worst end at -0.5 ps before repair and
+3.2 ps after; it added one buffer and resized one cell. Sign-off's slack
check alone (``signoff run signoff/ambr_top.toml --only slack``) passed
36 of 36, with hold +2.77 ps at FF and setup +139.2 ps at SS. The
whole runs of release 2.0 give the final figures (run record Release 4).

Hold buffers
------------

The first pass inserted 664 hold buffers at the top: 616 and 18 in the
tree stage, 2 on global routes, 27 after routing and 1 in the budget
stage, as the layout logs count them. With the fix the budget stage adds
one buffer and resizes one cell, so the count stays 664. One attempt at fewer: the tree's
and the routed repair's hold margin (``HOLD_SLACK_MARGIN``) from 8 to
3 ps, since the last step now mends to sign-off's wires. That build
inserted 635 (598, 2, 4 and 31; the budget stage resized 2 cells), 29
fewer, but its global routes overflowed 3 tracks at the first route and 8
at the start of detailed routing in place of 4, and it was not adopted.
Most of the tree stage's buffers mend ends that miss hold outright at FF
(run record Top route 7 counts them by end), so the margin is not what
sets their number.

Not changed
-----------

The tree's, global route's and routed repairs time estimated wires or the
router's extraction, as before: they end at margins of 8 and 3 ps, and no
sign-off figure depends on their last picosecond. The ECO slice's setup
repair still aims 10 ps past the clock, since its detailed routes read
3.7 ps slower than the global routes it repairs on (commit 8ae5a5f); that
gap lies between two readings of the router, and the step was not moved
to this extraction.
