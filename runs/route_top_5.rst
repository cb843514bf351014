Top route 5
===========

``make place-top``, ``cts-top`` and ``grt-top`` to judge each change at
global route, then ``make route-top finish-top budget-top`` at the top's
pinned five threads, all on the synthesis and slice views of run record
Release 2 (copied from its build; the slice's ten views and final DEF are
equal to the release's byte for byte, and make rebuilt nothing of the
slice). The global route that detailed routing started from is the one
judged (same checksum of ``5_1_grt.odb``). Sign-off: ``signoff run
signoff/ambr_top.toml --only slack,electrical,clocks,routing,placement -j 4``,
then ``make measure-flat measure-budget measure-clock measure-channels``
pointed at that run and at Release 2's slice sign-off. The baseline is
release 1.0's top (frozen, budget variant) and its sign-off and
measurements in Release 2.

Overflow
--------

Release 1.0 starts detailed routing with overflow at the spine, over the
west end of column 1 (x 180 to 190 um) and column 2's egress pins, and at
one vertical gcell at the clk pin of ``u_slice4``. Run record Top global
route 4 traced the spine's share to the answer register standing over the
``cfg_rsp_`` pins at the west end of the column fence, and to the V2-V4
stacks of the M5 straps, whose M4 pads take spine tracks every 4.32 um.

Its two changes were redone: each answer register is anchored west of its
slices' ``cfg_rsp_`` pins, as wide as they are, and 2 um west of the slice
``clk`` pin, so it no longer reaches that pin (anchor of column 0 now 53.4
to 66.0 um, clk at 68.0 um); the top's M5 straps come every 8.64 um. That
left 3 tracks at the first route. Two were in the spine, and every spine
track that overflowed in this and the next trials sits in a gcell holding
an M5 strap pair (x 104.8, 182.5, 208.4, 303.5, 312.1, 320.8 um). The worst
was x = 312.4 um, in the middle of column 2's egress anchor, which held 49
registers over the 18 um of the ``out_data`` pins. Anchoring the egress
registers from those pins to the slice's east edge (35 um) spread them, and
the spine overflow went to zero. More global-route rounds (100 instead of
30) left the same 9 tracks, and routing without timing left 11, so neither
is kept.

The track at the clk pin of ``u_slice4`` (x 67.83 to 68.40 um, y 144.78 to
145.35 um) is a gcell that lies 0.48 um of its 0.57 um inside the slice,
so only M7 crosses its edge. The top's M7 VSS strap at 68.04 um leaves 2
tracks there, and ``clknet_leaf_0_clk``, which feeds ``u_slice0`` and
``u_slice4``, carries the tree's double-spacing rule, which needs 3. The
strap stays where it is. ``flow/ambr_top/pre_global_route.tcl`` drops the
rule on the leaves into the slices listed in ``TOP_PLAIN_CLOCK_SLICES``
(``u_slice0 u_slice4``), and the track went away at the first try. The
rule stays on the other three leaves into slices and on the whole tree.
Sign-off's ``routing`` check holds every rule net to the LEF's spacing, so
it does not check the rule either way.

Overflow in tracks, from the first route's layer table of ``5_1_grt.log``
and by 10 um of x from ``congestion.rpt`` (first route) and
``congestion_post_recover_power.rpt`` (after the repair on the global
routes, what detailed routing starts from). The report after the repair
gives no layer.

================= ============================== ============================= ============
Layout            First route, by layer          First route, by x (um)        Detail start
================= ============================== ============================= ============
Release 1.0       99: M2 47, M4 44, M5 1, M6 7   60-70 1 (V), 100-110 1,       105 on 70
                                                 170-180 6, 180-190 66,        edges
                                                 210-220 1, 310-320 10,
                                                 320-330 14
answer west,      3: M2 1, M4 1, M5 1            60-70 1 (V), 200-210 1,       4
M5 8.64 um                                       310-320 1
and leaf rule     9: M2 4, M4 5                  180-190 2, 200-210 1,         23 on 19
dropped                                          310-320 6                     edges
and egress to     0                              none                          0
slice edge
================= ============================== ============================= ============

Release 1.0's detail start spreads as 60-70 1 (V), 170-180 5, 180-190 71,
200-210 1, 310-320 12, 320-330 15; run record Release 2 gives 97 tracks on
94 edges, the last round's line of the log, and the routing stage's
incremental route reports the same 105 as the report. In this layout no
report after the first route was written (the router writes one only with
overflow), the repair's incremental route gave no GRT-9014 warning, and the
routing stage gave no GRT-1276 warning of overflow in the routes it holds.
The detailed router reached no violation at its sixth pass (1,297 at the
first; release 1.0: 2,241 and the eighth).

Hold padding
------------

On the global routes. ``post_global_route.tcl`` ran ``repair_timing
-setup`` with ``-hold_margin -1000``. The setup repair also repairs every end
that it reads as missing hold, and a margin below 0 spares only the ends
that meet hold, so the margin kept nothing away. On release 1.0's own
database, repeated at one thread with the same four calls as its log, 352
ends missed hold on the global routes (worst -14.5 ps, pass-through first
stages):

======================================================= ============ =================
Repair of setup on release 1.0's global routes          hold buffers setup ends missing
======================================================= ============ =================
as the flow (``-hold_margin -1000``)                    472          0
no ``-hold_margin``                                     472          0
``-skip_last_gasp`` or ``-skip_cell_moves``             473          0
``-hold_missed_only``                                   473          0
hold set false for the repair, then unset               0            0
======================================================= ============ =================

After the last, ``unset_path_exceptions`` brought back the same 352
misses, which the repairs after routing are there for. The hook now does
that. On the trial layout with the answer register moved west, the old
hook inserted 864 buffers (62, 3, 50, 749), as Top global route 4's 912
(752 on one call). The count follows how many ends miss hold on global
routes, which price the clock trunks slow.

After routing. ``repair_routed_timing -hold_margin 3`` hands hold to
``repair_timing -hold``, which, once one end misses the margin, also pads
the ends that meet it, unless it is given ``-hold_missed_only``. On
release 1.0's routed database, 4 ends were under 3 ps (worst +1.9 ps):

============================================== ============ ===============
Hold repair after routing, release 1.0         hold buffers worst hold
============================================== ============ ===============
as the flow                                    808          +7.06 ps
``-hold_args -hold_missed_only``               3            +4.22 ps
============================================== ============ ===============

Top route 4's 1,738 buffers for 33 ends are this padding; its layout was not
rebuilt to show it there. Both calls of ``post_detail_route.tcl`` now pass
``-hold_missed_only``. The tree's repair (``post_cts.tcl``, margin 8 ps) is
unchanged.

Hold buffers by step, from the stage logs (``RSZ-0032``), and by class and
corner on the final layout. Each buffer is traced through buffers and
logic to the registers, slice pins and ports it feeds, and counted at the
end of these with the least hold slack. Its corner is the one where that
end's hold slack is lower, on the flow's final extraction with both modes.

=============================================== =========== ===========
Step                                            Release 1.0 Top route 5
=============================================== =========== ===========
tree                                            723         889
tree, scan_en free                              16          22
setup repair on the global routes               472         0
after routing (margin 3 ps)                     811         60
after routing, scan_en free                     0           0
budget repair, hold at FF                       0           0
all, final layout                               2,022       967
=============================================== =========== ===========

The setup repair on the global routes took out 4 of the tree's buffers.

=============================================== =========== ===========
End class                                       Release 1.0 Top route 5
=============================================== =========== ===========
pass-through first stages                       655         58
pass-through second stages                      16          13
scan inputs (SI)                                330         247
scan enable (SE)                                9           16
AXI slave                                       223         156
other registers                                 789         477
slice pins, ``pb_out``, ``scan_out``            0           0
=============================================== =========== ===========

Release 1.0's buffers from the global routes went to pass-through first
stages (433), other registers (28), SI (8) and the AXI slave (3); those
after routing to other registers (487), first stages (222), SI (80) and
the AXI slave (22). Here the 60 after routing went to first stages (58) and
the AXI slave (2). Every buffered end of both layouts has its lower hold
slack at FF, so FF asked for all 2,022 and all 967. This is read on the
final layout, not at the time of each repair, which had both corners in
one session.

The tree took 166 more buffers (889 against 723) because 436 ends missed
hold after it, against 343. The most went to ``u_ingress.u_skid.second_q``
(234 against 137).

Result
------

=================================== ========================== ==========================
Figure                              Release 1.0                Top route 5
=================================== ========================== ==========================
overflow, first route               99 tracks                  0
overflow at detailed routing start  105 tracks (97 in its log) 0
detailed route markers              0                          0
hold buffers                        2,022                      967
placed cells                        21,360                     20,159
cell area (sign-off)                3,068.9 um2                2,967.7 um2
wire length                         406,834 um                 399,291 um
setup slack, func SS / FF           +90.5 / +276.7 ps          +75.8 / +283.4 ps
hold slack, func SS / TT / FF       +27.1 / +15.1 / +6.0 ps    +3.8 / +7.9 / +1.6 ps
clk / axi_clk mean, SS              433.3 / 426.9 ps           422.0 / 421.9 ps
clk / axi_clk mean, FF              261.2 / 264.6 ps           258.4 / 250.8 ps
clock skew, port skew               19.1 ps, 11.7 ps           44.0 ps, 33.0 ps
tap distance, worst                 12.4 um                    24.9 um
flat setup, func SS                 +49.7 ps                   +49.7 ps
flat hold, func SS / FF             +27.1 / +6.0 ps            +3.8 / +1.6 ps
flat hold, shift SS / FF            +27.1 / +6.0 ps            +3.8 / +1.6 ps
slice port paths over budget        0 of 1,448                 0 of 1,448
worst top side                      700.5 of 722.1 ps          709.4 of 722.1 ps
slice registers from top's mean, SS -11.9 to -3.3 ps           -14.7 to -10.3 ps
slice registers from top's mean, FF -7.2 to +6.5 ps            -14.2 to +4.1 ps
spine, most nets on a cut           472 at x 182.1 um          421 at x 212.1 um
=================================== ========================== ==========================

Lines from the report::

  PASS  placement    4 of 4 items passed, 14 s
  PASS  electrical   13 of 13 items passed, 151 s
  PASS  slack        36 of 36 items passed, 152 s
  PASS  routing      6 of 6 items passed, 214 s
  PASS  clocks       16 of 16 items passed, 424 s
  figures: ... setup_slack_ns=0.07575 hold_slack_ns=0.001609
  SIGNOFF PARTIAL ambr_top (not signed off): 5 passed; not run: lock, design, ...
  hold/func/FF: 0.001609 ns (at least 0), pb_in[28] to u_pbw_pipe.first_q[28]$_DFF_P_/D
  port_skew/func/SS/clk: 0.030241 ns (at most 0.05555), u_config.response_rdata_q[12]$_DFF_P_/CLK at 0.4523, mean 0.422
  measure_channels: 10 channels, 0 plain ones wider than 12 um: pass
  measure_channels: spine crossed by at most 421 nets (at x 212.1 um; at most 100 long ones) on 689 tracks: pass
  flat_timing: func_SS: setup WNS 49.7 ps, TNS 0.0 ps
  flat_timing: func_FF: hold WNS 1.6 ps, TNS 0.0 ps
  budget_check: func_SS: 0 port paths over their share: pass
  budget_check: func_FF: 0 port paths over their share: pass
  measure_clock: ambr_top_SS: clk    ambr_top        4198    422.0        411.0      455.0       44.0
  measure_clock: ambr_top_SS: 1308 port registers of ambr_top at 422.7 ps on average, -11.0 to 30.2 ps from its mean

Margins that fall
-----------------

* Setup at SS, +90.5 to +75.8 ps. The worst end is now the tick counter,
  ``u_tick.u_ticks.count_q[1]`` to ``count_q[31]``. Its carry logic is the
  synthesized chain of OR2 cells (981 ps of data path at SS). In release
  1.0 the setup repair had rebuilt that cone into OR3 cells (``remap``
  cells, 886 ps) while the path was near the worst; here it met its
  target without that, and no repair works on an end that meets it.
* Hold, +27.1 to +3.8 ps at SS and +6.0 to +1.6 ps at FF, in sign-off and
  flat timing alike. This is the padding taken away: the repair after
  routing now brings the ends that miss 3 ps to about that margin and
  leaves the others alone, and sign-off's extraction reads the worst end
  (``pb_in[28]`` to its first stage) 1.4 ps below the flow's +3.0 ps.
* Clock skew, 19.1 to 44.0 ps, and port skew at SS, 11.7 to 30.2 ps
  (33.0 ps in the shift mode, against 55.6 and 500 ps). The late registers
  are ``u_config``'s (``response_rdata_q``, ``tick_period_q``) behind the
  clock gate under ``clkbuf_leaf_5_clk``, at 473 ps against a mean of 422
  ps in the flow's timing. The tree is new with the placement; the balance
  step (``clock_balance.tcl``) was not tuned again for it.
* The worst top side of a slice port path, 700.5 to 709.4 ps of 722.1 ps,
  now ``in_data[16]`` of ``u_slice7`` (and 709.1 ps at ``u_slice3``), the
  farthest slices from the ingress pins. The data reach that pin 26.6 ps
  later at SS than in release 1.0 (1,131.4 against 1,104.8 ps), and the
  top's mean clock, from which the budget counts, comes 11.3 ps earlier
  (422.0 against 433.3 ps). Which part of the ingress path grew was not
  traced.
* The slices' registers lie -14.7 to -10.3 ps from the top's mean at SS
  and -14.2 to +4.1 ps at FF, against -11.9 to -3.3 and -7.2 to +6.5 ps
  (55.6 ps allowed): the slices' clock pins arrive about 19 ps earlier at
  SS (215.4 against 233.9 ps at ``u_slice4``) on the new tree.
* axi_clk against clk at FF, 3.4 ps late to 7.6 ps early (0.2 ps at SS,
  against 6.4).
* The worst tap distance, 12.4 to 24.9 um (limit 30), at a filler in the
  spine at x 274.4 um; with 1,201 fewer cells more of the spine's sites are
  fillers.

Open and unchecked
------------------

* The whole sign-off was not run: drc, lvs, antenna, grid, power, ir, sdc,
  constrained, exceptions, equiv, mutants, levels, goals and record are
  unchecked on this layout. The static drop of the 8.64 um M5 grid was not
  measured here; run record Top route 4 measured 2.6 and 2.1 mV more on the
  top's own cells for the same grid change.
* ``measure-ir``, ``measure-scan``, ``measure-vt`` and
  ``measure-utilization`` were not run.
* The clock leaf into ``u_slice0`` and ``u_slice4`` has no spacing rule;
  its coupling was not checked beyond sign-off's clock and slack checks.
* The hold census was made with scripts outside the repository, on the
  final layout; the corner at the time of each repair was not recorded.
* The rise of hold buffers at the tree (889 against 723) and of the clock
  skew were traced to their registers, not to the placement that caused
  them.
