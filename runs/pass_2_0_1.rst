Release 2.0 pass 1: both levels on the smaller outline
======================================================

The first whole pass of release 2.0: the slice of the RTL freeze (commit
3538759, the wheel stored by session) on its new outline of 93.744 x 128.52
um, the top of two rows of four such slices on a die of 405.648 x 270.0 um,
the late change on both, and whole sign-off runs of the four
configurations with the project's measurements. Every step ran in the
main checkout, whose ``build`` links to a folder under ``/var/cache``, on
this machine's 15 cores.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - UTC, 2026-12-24
     - Notes
   * - ``make layout-slice`` (6 threads), ``make layout-top``, ``make eco-slice-stage``, ``make eco-top-stage``
     - 02:00 to 02:04
     - the freeze; the top on release 1.1's grid, replaced below. The slice, rebuilt later at the default 8 threads in another checkout, has an equal DEF. The ECO slice moved or resized 582 cells by the router's count, 516 by sign-off's.
   * - ``make layout-top``, ``make eco-top-stage``
     - 02:15 to 02:18
     - commit 40aa3f6 (M5 pairs half a pitch east, run record Top route 8)
   * - ``signoff run signoff/ambr_slice.toml``
     - 02:20 to 02:28
     - ``-j 8 --record``
   * - ``signoff run signoff/ambr_top.toml``
     - 02:28 to 02:59
     - on the layout before the hold fix below; replaced
   * - ``signoff run signoff/ambr_slice_eco.toml``
     - 02:59 to 03:06
     - ``-j 8 --record``
   * - ``make budget-top``, ``make eco-top-stage``
     - 03:02 to 03:03
     - commit 3f03274 (hold margin between the clocks)
   * - ``signoff run signoff/ambr_top.toml``
     - 03:06 to 03:38
     - ``-j 8 --record``
   * - ``signoff run signoff/ambr_top_eco.toml``
     - 03:38 to 04:11
     - ``-j 8 --record``; failed on mutants, whose row was not yet in the pending list; replaced
   * - ``signoff run signoff/ambr_top_eco.toml``
     - 04:14 to 04:48
     - ``-j 8 --record``, with the row
   * - ``make measure``
     - 03:38 to 04:13
     - 
   * - ``make measure-eco``
     - 04:48 to 05:27
     - 

A ``make measure`` started beside the replaced top run was stopped when
that run failed, and a ``make measure-eco`` started after the first ECO top
run was stopped when the second one emptied that run's folder; their
partial results were not used.

Verdicts
--------

============== ============ ============= =============================================
Configuration  Verdict      Checks passed Open
============== ============ ============= =============================================
ambr_slice     SIGNOFF OPEN 27            goals: die_area_um2
ambr_top       SIGNOFF OPEN 26            goals: die_area_um2; mutants; levels
ambr_slice_eco SIGNOFF OPEN 28            goals: die_area_um2
ambr_top_eco   SIGNOFF OPEN 27            goals: die_area_um2; mutants; levels
============== ============ ============= =============================================

No check failed outside ``signoff/pending``. The first top run, on the
layout of commit 40aa3f6, failed two items besides these:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 58 s
           fail hold/func/FF: -0.000582 ns (at least 0), u_config.response_rdata_q[14]$_DFF_P_/QN to u_axi.rdata_q[14]$_DFF_P_/D; 1 of 9360 endpoints miss
   FAIL  mutants      1 of 2 items passed, 1827 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The hold path runs from a register on ``clk`` to one on ``axi_clk`` through
one NOR gate; at FF the capture clock arrives 27.3 ps after the launch
clock. The router's last reading of the worst hold at FF was +3.1 ps, so
its routed repair (margin 3 ps) and the budget stage's hold step (which
repairs only a miss) left it. The two trees part at their ports, so the
extractions of the router and of sign-off differ on them and do not
cancel. The budget stage and the ECO top now set 5 ps of extra hold
uncertainty between ``clk`` and ``axi_clk`` in their hold step at FF and
mend only the ends that miss it: one hold buffer, on ``u_axi.rdata_q[14]``.
A plain margin of 5 ps on every end took 1,634 buffers and 62 ps of setup.
The top run on the repaired layout passes slack (36 of 36).

The mutants were drawn from the RTL of the freeze and are the same in both
top runs. The survivors:

====== =================================================================== ==========================
Mutant Change                                                              Reason it survives
====== =================================================================== ==========================
0      ``u_slice7`` session 55: wheel row number bit 2 stuck at 1          the session falls due at
                                                                           another tick (or never,
                                                                           from row 27); the bench
                                                                           does not time releases
16     ``u_slice4`` session 112: enable of its row number's clock gate     the row number takes other
       inverted                                                            sessions' rows; as above
1      ``u_slice1`` take pointer bit 2 stuck at 1 in the rotation          not traced
4      a constant bit of ``kind == OP_DEQUEUE`` in ``u_slice5``'s          not traced
       ``cfg_ready``
7      ``u_slice4`` bucket's ``!issue_read`` stuck at 0 in its drain       not traced
====== =================================================================== ==========================

The top bench is locked, so the item stands in ``signoff/pending`` with
these survivors. Release 1.1's draw, of other sites, caught 27 of 30.

The ECO top
-----------

On the ECO slice's views one slice port path of the top missed its budget
by 0.8 ps at SS, so the ECO top's setup step resized one buffer
(``rebuffer3473``, BUFx3 to BUFx4f, in place) and routed two nets again.
Its layout therefore differs from the frozen top's, and sign-off's frozen
check judges it: 3 of 3 items pass (pins, pin order and outline kept).
Release 1.1's ECO top needed no change, its DEF equalled the frozen top's,
and sign-off refused that start; the ``tool:`` row and its stand-in
``check-eco-top-frozen`` are gone from the project. A later build whose ECO
top needs no change would meet that refusal again.

Figures beside release 1.1
--------------------------

Release 1.1's figures are run record Release 3's (the same reports and
measurements of its release build).

============================================== ========================= =========================
Figure                                         Release 1.1               Release 2.0 pass 1
============================================== ========================= =========================
cells after synthesis, slice / top's own       32,062 / 13,313           20,395 / 13,218
cells after synthesis, block                   269,809                   176,378
standard cells routed, slice / top's own       35,349 / 19,815           23,110 / 19,878
standard cells routed, block                   302,607                   204,758
slice outline                                  15,380 um2                12,048 um2
die                                            137,822 um2               109,525 um2
setup at SS, slice / top / flat                +49.7 / +116.0 / +49.7 ps +48.1 / +139.2 / +48.1 ps
hold at FF, slice / top / flat                 +8.6 / +2.5 / +2.5 ps     +7.9 / +0.9 / +0.9 ps
hold at SS, top / flat                         +3.0 / +3.0 ps            +16.8 / +16.8 ps
hold buffers inserted, slice (tree / global    1,255 (871 / 384 / 0)     1,016 (674 / 342 / 0)
route / routed)
hold buffers inserted, top (tree / global      787 (746 / 0 / 41)        664 (636 / 0 / 27, and 1
route / routed)                                                          in the budget stage)
slice port paths over budget, SS and FF        0 of 1,448                0 of 1,448
worst top side / slice side at SS              674.6 / 292.9 ps          696.3 / 296.0 ps
drop, top's own, VDD / VSS                     1.70% / 1.61%             1.98% / 1.83%
drop, slice's own, VDD / VSS                   0.58% / 0.58%             0.58% / 0.66%
drop, both levels added, VDD / VSS             2.27% / 2.19%             2.56% / 2.49%
``axi_clk`` against ``clk``, SS / FF           5.0 before / 9.8 before   4.6 before / 4.2 after
slices' registers from the top's mean, SS      -21.9 to +5.4 ps          -17.1 to -10.5 ps
slices' registers from the top's mean, FF      -13.0 to +17.8 ps         -10.2 to +0.7 ps
top's port registers from their mean, SS / FF  -6.4 to +11.4 /           -6.0 to +12.0 /
                                               -14.2 to +7.3 ps          -6.4 to +8.4 ps
channels over 12 um; most nets at a spine cut  0; 430 of 689 tracks      0; 429 of 683 tracks
top's overflow, first route / DR start         0 / 0 tracks              3 / 4 tracks
slice's overflow at DR start                   0                         0
power, slice / block                           62.9 / 514.6 mW           63.0 / 515.1 mW
ECO cells moved or resized (goal)              504 (1,758)               516 (1,155)
ECO slice setup at SS                          +11.8 ps                  +32.3 ps
============================================== ========================= =========================

Sources: ``report.json`` of each run (cells, slack, drop, power, ECO
cells), ``make measure`` (flat timing, budgets, drop by level, clocks,
channels, scan) and the layouts' logs (overflow and hold buffers, counted
as inserted by each repair; run record Top route 7 counts release 1.1's
top by what is left in the final netlist, 725).

``make measure`` and ``make measure-eco`` passed every measurement. For the
ECO: flat setup +32.2 ps at SS and hold +0.9 ps at FF, no port path over
its budget, both scan flushes (4 chains and 4,318 flops in the ECO slice,
16 chains and 38,828 flops through both levels), 2.6% SLVT in the ECO
slice, and the drops of the frozen design.

Worse than release 1.1, with causes:

- Hold at FF at the top and flat, +0.9 ps, on the AXI input
  ``s_axi_wdata[5]`` to ``u_axi.request_wdata_q[5]``: ``axi_clk`` now
  arrives 4.2 ps after ``clk``'s mean at FF, where it came 9.8 ps before,
  and the routed repair keeps 3 ps, which sign-off reads lower on paths
  that start at a port or on the other clock.
- The top's drop, 1.98% on VDD: each slice draws the same 63 mW along a
  narrower M6 pin to fewer M7 straps, and the block's current comes through
  40 VDD bumps in place of 54 (floorplan document, section Grids of release
  2.0). The share holds by 0.15 mV.
- The top's overflow, 4 tracks at the start of detailed routing, at M5
  pairs where the columns' merge logic peaks (run record Top route 8).
  Detailed routing ends with no marker.
- The worst top side of a slice port path, 696.3 ps of 722.1 ps: the
  column's logic stands in a shorter spine.
- The slice's setup, 1.6 ps lower, and its hold at FF, 0.7 ps lower, are
  within one build's spread; they were not traced.

What was not checked
--------------------

- No release run from a clean checkout (``make signoff --release``), no
  hand-off views and no hand-off check were made for release 2.0.
- The ECO top's and ECO slice's figures in the README are those of this
  build only.
