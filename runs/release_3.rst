Release 3: make signoff from a clean checkout of commit e351763
================================================================

``make signoff`` on commit e351763, in a fresh clone of the repository whose
``build`` is a link to an empty folder, on this machine's 15 cores. Started
2026-12-23 22:14:12 UTC, ended 2026-12-24 00:38:18 UTC (2 hours 24 minutes); make exited
with status 2, since ambr_top_eco failed on its ``tool:`` row. This is the
release run of release 1.1: the top's floorplan, grid and repair steps of
run records Top grid 1, Top route 5, Top route 6 and Top route 7, on release
1.0's slices.

The machine ran other work beside it, niced below it: a CI rehearsal of the
same commit from another clean clone (``.ci/run`` with an empty home, 22:15
to 22:29, 10 of 10 steps passed in 860 s), the top of release 1.0 built
again for the hold buffer table of run record Top route 7 (22:30 to 22:41),
and, after the four sign-off runs, ``make handoff`` and its checks on this
run's build (run record Hand-off 2).

What it ran, in the order of its log (``build/signoff_logs`` holds each
background step's log):

- The slice from synthesis to GDS, alone (8 threads), 22:14 to 22:16.
- The top from synthesis to GDS with its budget repair (5 threads), beside
  the slice's release-bar run, 22:16 to 22:18.
- ``signoff run signoff/ambr_slice.toml -j 8 --release``, 22:16 to 22:26.
- The ECO slice (``eco-source``, ``eco-slice``), 22:26 to 22:27.
- ``signoff run signoff/ambr_top.toml -j 8 --release``, 22:27 to 23:06,
  with the ECO top (``eco-top``, ``check-sram-placement``,
  ``check-eco-top-frozen``) beside it, 22:27 to 22:28.
- ``signoff run signoff/ambr_slice_eco.toml -j 8 --release``, 23:06 to
  23:17, with ``make fourstate`` (23:06) and ``make measure`` (23:06 to
  23:55) beside it and the next.
- ``signoff run signoff/ambr_top_eco.toml -j 8 --release``, 23:17 to 23:55.
- ``make measure-eco``, 23:55 to 00:38.

Every layout equals byte for byte the one built in the main checkout from
the same commit before the run (final DEF of the slice, the top and the ECO
slice, compared with ``cmp``). The slice's LEF, its Liberty views of the
three corners and its sign-off netlist have the checksums that run record
Hand-off 1 gives for release 1.0's; its GDS and SPEF carry the date they
were written, so their checksums differ and were not compared otherwise.

Verdicts
--------

Printed by ``make release-table`` (``scripts/release_table.py``) from the
four runs' ``report.json`` and ``build/signoff_status.txt``:

============== ============ ============= ============== ====
Configuration  Verdict      Checks passed Open or failed Step
============== ============ ============= ============== ====
ambr_slice     SIGNOFF PASS 28            none           pass
ambr_slice_eco SIGNOFF PASS 29            none           pass
ambr_top       SIGNOFF PASS 29            none           pass
ambr_top_eco   SIGNOFF FAIL 29            frozen (error) FAIL
============== ============ ============= ============== ====

=========== ======
Step        Result
=========== ======
layout-top  pass
eco-slice   pass
eco-top     pass
fourstate   pass
measure     pass
measure-eco pass
=========== ======

============================== ======== ========
Figure (ambr_slice)            Frozen   ECO
============================== ======== ========
setup slack, func SS           +49.7 ps +11.8 ps
hold slack, func FF            +9.0 ps  +8.3 ps
hold slack, func SS            +27.1 ps +26.1 ps
placed cells                   35,349   35,602
IR drop, level alone           0.58%    0.58%
power                          62.9 mW  62.9 mW
drc markers beyond stock rules 0        0
mutants, all                   86.7%    86.7%
mutants, control               100.0%   100.0%
enqueues per kcycle            282      282
dequeues per kcycle            268      268
cells moved plus resized       -        504
============================== ======== ========

============================== ========= =========
Figure (ambr_top)              Frozen    ECO
============================== ========= =========
setup slack, func SS           +116.0 ps +116.0 ps
hold slack, func FF            +2.5 ps   +2.5 ps
hold slack, func SS            +3.0 ps   +3.0 ps
placed cells                   19,815    19,815
IR drop, level alone           1.70%     1.70%
power                          514.6 mW  514.6 mW
drc markers beyond stock rules 0         0
mutants, all                   90.0%     90.0%
mutants, control               80.0%     80.0%
accepts per kcycle             1000      1000
releases per kcycle            1000      1000
latency                        9 cycles  9 cycles
============================== ========= =========

``lock`` is not applicable in the clone, which has no lock to compare with
(as in CI). Each configuration's record check passed: ambr_slice 16 of 16,
ambr_top, ambr_slice_eco and ambr_top_eco 17 of 17 figures within 2% of
``runs/signoff.csv`` (the top's rows from the partial record runs of run
record Top route 7).

Lines from the runs::

  SIGNOFF PASS ambr_slice: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS ambr_top: 29 passed; not applicable: lock, frozen, antenna,
  rebuilt, faults
  SIGNOFF PASS ambr_slice_eco: 29 passed; not applicable: lock, antenna,
  rebuilt, levels, faults
        error run: frozen.start is the final layout itself [open: tool: ...]
  SIGNOFF FAIL ambr_top_eco (not signed off): 29 passed; failed: frozen; not
  applicable: lock, antenna, rebuilt, faults

The ECO top is not signed off, as in release 1.0. Its layout needs no
change at the top, so its DEF is its frozen start byte for byte, and the
sign-off command (1.6d) still refuses such a start; under the release bars
the open ``tool:`` row fails the run. ``check-eco-top-frozen`` stands in
and passed in this run (the ECO top's DEF equals the frozen top's), and so
did ``check-sram-placement`` (7 SRAMs in place).

The top in this release
-----------------------

=================================== ========================== ==========================
Figure                              Release 1.0 (Release 2)    Release 1.1 (Release 3)
=================================== ========================== ==========================
overflow, first global route        99 tracks                  0
overflow at detailed routing start  105 tracks (97 in its log) 0
detailed route markers              0                          0
hold buffers (tree / global route / 2,022 (739 / 472 / 811)    725 (684 / 0 / 41)
after routing)
standard cells, routed netlist      21,360                     19,815
top's own drop, VDD / VSS           2.24% / 2.16%              1.70% / 1.61% (share 2%)
both levels added, worst            2.81%                      2.27% (limit 3%)
setup, func SS / TT / FF            +90.5 / +210.7 / +276.7 ps +116.0 / +232.6 / +292.6 ps
hold, func SS / TT / FF             +27.1 / +15.1 / +6.0 ps    +3.0 / +4.1 / +2.5 ps
power with the slices               514.9 mW                   514.6 mW
wire length                         406,834 um                 400,968 um
=================================== ========================== ==========================

The overflow is from the layout's logs (``5_1_grt.log``: the first route's
final congestion report and the route after the repair; ``5_2_route.log``:
no GRT-1276). The hold buffers are counted by ``scripts/hold_table.py`` on
the same layout (run record Top route 7).

The project's measurements
--------------------------

``make measure`` on the runs of ambr_slice and ambr_top (all pass):

=============================== ============================================
Measurement                     Figure
=============================== ============================================
flat timing, func SS            setup +49.7 ps, hold +3.0 ps
flat timing, func FF            setup +292.6 ps, hold +2.5 ps
flat timing, shift SS / FF      hold +3.0 ps / +2.5 ps; setup +5,387.4 /
                                +6,097.7 ps
port budgets, SS and FF         0 of 1,448 paths over; worst top side 674.6 ps
                                of 722.1 ps (u_slice7 ``in_data[24]``),
                                worst slice side 292.9 ps of 388.8 ps
                                (u_slice7 ``cfg_req_valid``)
IR drop, each level's share     top 11.90 mV (1.70%) on VDD, 11.29 mV
                                (1.61%) on VSS, share 2%; slice 4.01 and
                                4.03 mV (0.57% and 0.58%), share 1%
IR drop, both levels added      worst 2.27% (u_slice7 and u_slice3 on VDD,
                                top 11.9 mV + slice 4.0 mV), limit 3%
clock, SS                       top's clk registers at 411.9 ps, axi_clk's
                                at 406.9 ps; port registers -6.4 to +11.4 ps
                                from their mean; slices' registers -21.9 to
                                +5.4 ps from the top's mean
clock, FF                       top's clk registers at 250.5 ps, axi_clk's
                                at 240.7 ps; port registers -14.2 to +7.3 ps;
                                slices' registers -13.0 to +17.8 ps
channels                        10 channels, none wider than 12 um; at most
                                430 nets cross a spine cut of 689 tracks
Vt                              SLVT 0% of 35,349 slice and 19,815 top cells
utilization                     slice starts at 53.9% (52.5 to 55.5)
scan                            slice: 4 chains, 7,565 flops; top: 16 chains
                                through both levels, 64,804 flops; both pass
=============================== ============================================

``make measure-eco`` on the runs of ambr_slice_eco and ambr_top_eco (all
pass):

=============================== ============================================
Measurement                     Figure
=============================== ============================================
flat timing, func SS            setup +11.8 ps, hold +3.0 ps
flat timing, func FF            setup +292.6 ps, hold +2.5 ps
flat timing, shift SS / FF      hold +3.0 ps / +2.5 ps
port budgets, SS and FF         0 of 1,448 paths over; worst top side 674.6 ps
                                (u_slice7 ``in_data[24]``), worst slice side
                                292.7 ps (u_slice7 ``cfg_req_valid``)
IR drop, both levels added      worst 2.27% on VDD, 2.19% on VSS, as frozen
clock                           slices' registers -21.7 to +5.6 ps at SS and
                                -12.8 to +17.9 ps at FF from the top's mean;
                                the top's registers as frozen
Vt                              SLVT 1.4% of 35,602 ECO slice cells (490); 0%
                                of 19,815 top cells
scan                            ECO slice: 4 chains, 7,544 flops; top: 16
                                chains through both levels, 64,636 flops;
                                both pass
=============================== ============================================

Margins against release 1.0
---------------------------

These fall, each with the cause that run record Top route 7 gives:

* Hold at SS, +27.1 to +3.0 ps, and at FF, +6.0 to +2.5 ps: fewer hold
  buffers, and the routed repair mends only the ends under its 3 ps margin.
* ``axi_clk`` against ``clk`` at FF: 3.4 ps after to 9.8 ps before. The
  tree's clock balance stage balances the two at SS alone (5.0 ps apart
  here, 6.4 in release 1.0).
* The slices' registers reach +17.8 ps after the top's mean at FF (release
  1.0: +6.5 ps), within 55.6 ps.

Setup at SS rises from +90.5 to +116.0 ps, and the worst top side of a
slice port path falls from 700.5 to 674.6 ps.
