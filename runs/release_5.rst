Release 5: make signoff from a clean clone of commit ed3a6ff
============================================================

``make signoff`` on commit ed3a6ff, in a fresh clone of the repository whose
``build`` is a link to an empty folder, on this machine's 15 cores. Started
2026-12-25 00:27:44 UTC, ended 02:34:04 UTC (2 hours 6 minutes); make exited with status
0. This is the release run of release 2.1: the wheel's session-write
rule of commit 8181f9b, laid out again on release 2.0's outlines, pins,
SRAM places and grids, and the benches of commits d84eabe, 4cbbebf and
ed3a6ff.

A first release run, of commit 0512592, was stopped at 00:27 UTC after 21
minutes, while its top's sign-off ran: a CI rehearsal of the same commit
beside it had failed ``ci-fourstate``, which ``make signoff`` also runs,
because the four-state simulator printed a warning summary after BENCH
PASS (run record CI time, sixth rehearsal). Commit ed3a6ff mends that and
changes nothing else. The machine ran a CI rehearsal of ed3a6ff beside
this run, niced (00:27 to 00:44, 11 of 11 steps in 997 s).

What it ran, in the order of its log (``build/signoff_logs`` holds each
background step's log):

- The slice from synthesis to GDS, alone (8 threads), 00:27 to 00:29.
- ``signoff run signoff/ambr_slice.toml -j 8 --release``, 00:29 to 00:38,
  with the top from synthesis to GDS and its budget repair (5 threads)
  beside it, then the ECO slice at 00:37.
- ``signoff run signoff/ambr_top.toml -j 8 --release``, 00:38 to 01:12,
  with the ECO top beside it.
- ``signoff run signoff/ambr_slice_eco.toml -j 8 --release``, 01:12 to
  01:21, with ``make fourstate`` and ``make measure`` (01:12 to about 01:52)
  beside it and the next.
- ``signoff run signoff/ambr_top_eco.toml -j 8 --release``, 01:21 to 01:56.
- ``make measure-eco``, 01:56 to 02:34.

The final DEFs of the slice, the top, the ECO slice and the ECO top equal byte for byte
those of the main checkout's build of commit 8181f9b (compared with
``cmp``), from which the pictures were drawn.

Verdicts
--------

Printed by ``make release-table`` from the four runs' ``report.json`` and
``build/signoff_status.txt``:

============== ============ ============= ============== ====
Configuration  Verdict      Checks passed Open or failed Step
============== ============ ============= ============== ====
ambr_slice     SIGNOFF PASS 29            none           pass
ambr_slice_eco SIGNOFF PASS 30            none           pass
ambr_top       SIGNOFF PASS 30            none           pass
ambr_top_eco   SIGNOFF PASS 31            none           pass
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
setup slack, func SS           +71.8 ps +32.5 ps
hold slack, func FF            +7.3 ps  +6.5 ps
hold slack, func SS            +23.7 ps +25.2 ps
placed cells                   23,660   23,973
IR drop, level alone           0.66%    0.66%
power                          63.1 mW  63.1 mW
drc markers beyond stock rules 0        0
mutants, all                   86.7%    86.7%
mutants, control               95.0%    95.0%
enqueues per kcycle            282      282
dequeues per kcycle            268      268
cells moved plus resized       -        645
============================== ======== ========

============================== ========= =========
Figure (ambr_top)              Frozen    ECO
============================== ========= =========
setup slack, func SS           +151.0 ps +151.0 ps
hold slack, func FF            +3.2 ps   +3.2 ps
hold slack, func SS            +19.0 ps  +19.0 ps
placed cells                   19,557    19,557
IR drop, level alone           1.98%     1.98%
power                          515.9 mW  516.2 mW
drc markers beyond stock rules 0         0
mutants, all                   90.0%     90.0%
mutants, control               80.0%     80.0%
accepts per kcycle             1000      1000
releases per kcycle            1000      1000
latency                        9 cycles  9 cycles
============================== ========= =========

``signoff/pending`` is empty, so under the release bars any open item would
have failed its run. Each configuration's lock check passed, and its record
check passed: ambr_slice 16 of 16, the other three 17 of 17 figures within
2% of ``runs/signoff.csv``. The ECO slice's and the ECO top's frozen checks
passed 3 of 3.

Survivors of the mutant draws: slice 17, 19, 25 and 28, control 110; top
4, 7 and 16, control 96, 103, 104 and 105. Control survivor 105 is new: the
divider's last stage matched with a session write, stuck at 0, in slice 0
(run record Wheel write 1). The others are those of release 2.0's draws
under new numbers, but 110 (the switch term of a bearer bank's busy flag in
``slc_bqm``), which no run answers.

Layout
------

============================================ ========================== ==========================
Figure                                       Release 2.0 (Release 4)    Release 2.1 (Release 5)
============================================ ========================== ==========================
slice: overflow after global routing         0                          0
top: overflow, first global route            3 tracks                   11 tracks
top: overflow at detailed routing start      4 tracks                   13 tracks
top: detailed route markers                  0                          0
top: hold-repair instances in the final DEF  631 (release 2.0's layout  496
(named ``hold*``)                            rebuilt at 49222c5)
standard cells routed, slice / top           23,110 / 19,878            23,660 / 19,557
ECO slice: cells added, moved, resized       -                          214 added by the setup
                                                                        step; 1 moved, 713
                                                                        resized by its count;
                                                                        645 by sign-off's count
ECO top: cells changed                       1                          2 resized
============================================ ========================== ==========================

The overflow lies at M5 strap pairs of the spine (gcell columns at x 187.0,
264.5 and 282.2 um), where run records Top route 8 and Top route 9 found
the pairs' V2-V4 stacks cutting a gcell's horizontal capacity. The slice's
netlist and timing views changed, and with them the top's repair and
placement; the flow and its settings did not. No attempt at the overflow
was made in this release.

The project's measurements
--------------------------

``make measure`` on the runs of ambr_slice and ambr_top (all pass):

=============================== ============================================
Measurement                     Figure
=============================== ============================================
flat timing, func SS            setup +71.8 ps (slice to slice), hold
                                +19.0 ps (port to top)
flat timing, func FF            hold +3.2 ps (port to top and top to top),
                                +8.1 ps slice to top, +7.3 ps slice to slice
port budgets, SS and FF         0 of 1,448 paths over; at SS worst top side
                                689.4 ps of 722.1 ps (u_slice7 input), worst
                                slice side 281.3 ps of 388.8 ps (u_slice2
                                input)
IR drop, each level's share     top 13.87 mV (1.98%) on VDD, 12.85 mV
                                (1.84%) on VSS, share 2%; slice 4.04 and
                                4.59 mV (0.58% and 0.66%), share 1%
IR drop, both levels added      worst 2.56% on VDD (u_slice3, top 13.87 mV
                                + slice 4.04 mV), 2.49% on VSS (u_slice0),
                                limit 3%
clock, SS                       top's clk registers at 382.6 ps, axi_clk's
                                at 372.1 ps; port registers -9.1 to +8.6 ps
                                from their mean; slices' registers -23.1 to
                                -15.5 ps from the top's mean
clock, FF                       top's clk registers at 238.6 ps, axi_clk's
                                at 234.4 ps; port registers -7.7 to +8.2 ps;
                                slices' registers -14.7 to -4.3 ps
channels                        10 channels, none wider than 12 um; at most
                                428 nets cross a spine cut of 683 tracks
Vt                              SLVT 0% of 23,660 slice and 19,557 top cells
utilization                     slice starts at 53.6% (52.5 to 55.5)
scan                            slice: 4 chains, 4,343 flops; top: 16 chains
                                through both levels, 39,028 flops; both pass
=============================== ============================================

``make measure-eco`` on the runs of ambr_slice_eco and ambr_top_eco (all
pass):

=============================== ============================================
Measurement                     Figure
=============================== ============================================
flat timing, func SS            setup +32.5 ps (slice to slice), hold
                                +19.0 ps (port to top)
flat timing, func FF            hold +3.2 ps (port to top), +6.5 ps slice to
                                slice
port budgets, SS and FF         0 of 1,448 paths over
IR drop                         as frozen: top 13.87 mV (1.98%) on VDD,
                                12.86 mV (1.84%) on VSS; added 2.56% and
                                2.49%
clock                           slices' registers -20.5 to -13.0 ps at SS and
                                -13.1 to -2.7 ps at FF from the top's mean
Vt                              SLVT 2.7% of 23,973 ECO slice cells; 0% of
                                19,557 top cells
scan                            ECO slice: 4 chains, 4,322 flops; top: 16
                                chains through both levels, 38,860 flops;
                                both pass
=============================== ============================================

Record runs before this run
---------------------------

``runs/signoff.csv`` was renewed in the main checkout on the layouts of
commit 8181f9b (the DEFs above), 21:26 to 00:06 UTC: runs ``--only
logic,layout,timing --record`` of the four configurations; whole ``--record``
runs of ambr_slice (SIGNOFF PASS, 28 checks; an earlier whole run at 22:59
failed ``mutants`` at 25 of 30, which run record Wheel write 1 answers) and
ambr_slice_eco (SIGNOFF PASS, 29 checks); and runs ``--only bench,power
--record`` of ambr_top and ambr_top_eco. The ECO top's power had first been
recorded as 11.0 mW by a run made before any whole run of the ECO slice
existed, so the slices counted nothing; the later run, with the ECO slice's
whole run in place, recorded 516.2 mW. The top levels had no whole record
run; this release run is their first whole run on this layout, and its
record check passed.
