Release 4: make signoff from a clean clone of commit 49222c5
============================================================

``make signoff`` on commit 49222c5, in a fresh clone of the repository whose
``build`` is a link to an empty folder, on this machine's 15 cores. Started
2026-12-24 08:42:41 UTC, ended 10:42:13 UTC (1 hour 59 minutes); make
exited with status 0. This is the release run of release 2.0: the RTL
freeze of commit 3538759, the outlines of run record Synthesis 2, the top's
grid of run record Top route 8 and the hold step of run record Top hold 1.

The machine ran other work beside it, niced below it: a CI rehearsal of the
same commit from another clean clone (``.ci/run`` with an empty home, 08:45
to 08:58, 11 of 11 steps passed in 790 s, run record CI time), and, after
the four sign-off runs and ``make measure``, ``make handoff`` and its checks
on this run's build (run record Hand-off 3) and ``make pictures``.

What it ran, in the order of its log (``build/signoff_logs`` holds each
background step's log):

- The slice from synthesis to GDS, alone (8 threads), 08:42 to 08:44.
- ``signoff run signoff/ambr_slice.toml -j 8 --release``, 08:44 to 08:52,
  with the top from synthesis to GDS and its budget repair (5 threads)
  beside it, then the ECO slice (``eco-source``, ``eco-slice``) at 08:51.
- ``signoff run signoff/ambr_top.toml -j 8 --release``, 08:52 to 09:23,
  with the ECO top (``eco-top``, ``check-sram-placement``) beside it.
- ``signoff run signoff/ambr_slice_eco.toml -j 8 --release``, 09:23 to
  09:32, with ``make fourstate`` and ``make measure`` (09:23 to 10:05)
  beside it and the next.
- ``signoff run signoff/ambr_top_eco.toml -j 8 --release``, 09:32 to 10:05.
- ``make measure-eco``, 10:05 to 10:42.

Every layout equals byte for byte the one built in the main checkout from
the same design before the run (final DEF of the slice, the top, the ECO
slice and the ECO top, compared with ``cmp``), and every measurement line
of ``make measure`` and ``make measure-eco`` equals that of the main
checkout's runs on those layouts.

Verdicts
--------

Printed by ``make release-table`` (``scripts/release_table.py``) from the
four runs' ``report.json`` and ``build/signoff_status.txt``:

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
setup slack, func SS           +48.1 ps +32.3 ps
hold slack, func FF            +7.9 ps  +7.9 ps
hold slack, func SS            +22.5 ps +23.8 ps
placed cells                   23,110   23,274
IR drop, level alone           0.66%    0.66%
power                          63.0 mW  63.0 mW
drc markers beyond stock rules 0        0
mutants, all                   86.7%    86.7%
mutants, control               100.0%   100.0%
enqueues per kcycle            282      282
dequeues per kcycle            268      268
cells moved plus resized       -        516
============================== ======== ========

============================== ========= =========
Figure (ambr_top)              Frozen    ECO
============================== ========= =========
setup slack, func SS           +139.2 ps +140.0 ps
hold slack, func FF            +2.8 ps   +2.8 ps
hold slack, func SS            +16.8 ps  +16.8 ps
placed cells                   19,878    19,878
IR drop, level alone           1.98%     1.98%
power                          515.1 mW  515.3 mW
drc markers beyond stock rules 0         0
mutants, all                   90.0%     90.0%
mutants, control               85.0%     85.0%
accepts per kcycle             1000      1000
releases per kcycle            1000      1000
latency                        9 cycles  9 cycles
============================== ========= =========


``signoff/pending`` is empty, so under the release bars any open item would
have failed its run. Each configuration's lock check passed, and its record
check passed: ambr_slice 16 of 16, ambr_top, ambr_slice_eco and
ambr_top_eco 17 of 17 figures within 2% of ``runs/signoff.csv``.

Lines from the runs::

  SIGNOFF PASS ambr_slice: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS ambr_top: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults
  SIGNOFF PASS ambr_slice_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults
  SIGNOFF PASS ambr_top_eco: 31 passed; not applicable: antenna, rebuilt,
  faults

The top's mutants: 27 of 30 (90.0%) and 17 of 20 in control logic (85.0%)
at both tops; survivors 4 (equivalent by reasoning), 7 (timing only) and
16 (run record Mutant runs of the benches, section Release 2.0). The
slice's: 26 of 30 and 20 of 20.

The project's measurements
--------------------------

``make measure`` on the runs of ambr_slice and ambr_top (all pass):

=============================== ============================================
Measurement                     Figure
=============================== ============================================
flat timing, func SS            setup +48.1 ps (slice to slice), hold
                                +16.8 ps (top to top)
flat timing, func FF            hold +2.8 ps (port to top, ``s_axi_wdata``),
                                +3.8 ps top to top, +7.9 ps slice to slice
flat timing, shift SS / FF      hold +16.8 ps / +2.8 ps
port budgets, SS and FF         0 of 1,448 paths over; worst top side 696.3 ps
                                of 722.1 ps (u_slice7 input), worst slice
                                side 296.0 ps of 388.8 ps (u_slice3 input)
IR drop, each level's share     top 13.85 mV (1.98%) on VDD, 12.84 mV
                                (1.83%) on VSS, share 2%; slice 4.04 and
                                4.59 mV (0.58% and 0.66%), share 1%
IR drop, both levels added      worst 2.56% on VDD (u_slice3, top 13.85 mV
                                + slice 4.04 mV), 2.49% on VSS (u_slice0),
                                limit 3%
clock, SS                       top's clk registers at 367.3 ps, axi_clk's
                                at 362.7 ps; port registers -6.0 to +12.0 ps
                                from their mean; slices' registers -17.1 to
                                -10.5 ps from the top's mean
clock, FF                       top's clk registers at 228.5 ps, axi_clk's
                                at 232.7 ps; port registers -6.4 to +8.4 ps;
                                slices' registers -10.2 to -1.1 ps
channels                        10 channels, none wider than 12 um; at most
                                429 nets cross a spine cut of 683 tracks
Vt                              SLVT 0% of 23,110 slice and 19,878 top cells
utilization                     slice starts at 53.4% (52.5 to 55.5)
scan                            slice: 4 chains, 4,339 flops; top: 16 chains
                                through both levels, 38,996 flops; both pass
=============================== ============================================

``make measure-eco`` on the runs of ambr_slice_eco and ambr_top_eco (all
pass):

=============================== ============================================
Measurement                     Figure
=============================== ============================================
flat timing, func SS            setup +32.2 ps, hold +16.8 ps
flat timing, func FF            hold +2.8 ps
port budgets, SS and FF         0 of 1,448 paths over; worst top side 696.3 ps,
                                worst slice side 296.8 ps
clock                           slices' registers -16.3 to -9.8 ps at SS and
                                -9.6 to -0.6 ps at FF from the top's mean
Vt                              SLVT 2.6% of 23,274 ECO slice cells (606); 0%
                                of 19,878 top cells
scan                            ECO slice: 4 chains, 4,318 flops; top: 16
                                chains through both levels, 38,828 flops;
                                both pass
=============================== ============================================

The top in this release
-----------------------

=================================== ========================== ==========================
Figure                              Release 1.1 (Release 3)    Release 2.0 (Release 4)
=================================== ========================== ==========================
overflow, first global route        0                          3 tracks
overflow at detailed routing start  0                          4 tracks
detailed route markers              0                          0
hold buffers inserted (layout logs) 787                        664
standard cells, routed netlist      19,815                     19,878
top's own drop, VDD / VSS           1.70% / 1.61%              1.98% / 1.83% (share 2%)
both levels added, worst            2.27%                      2.56% (limit 3%)
setup, func SS / TT / FF            +116.0 / +232.6 / +292.6   +139.2 / +260.0 / +313.6
                                    ps                         ps
hold, func SS / TT / FF             +3.0 / +4.1 / +2.5 ps      +16.8 / +10.6 / +2.8 ps
power with the slices               514.6 mW                   515.1 mW
=================================== ========================== ==========================

The overflow stays open after three attempts in run record Top route 9
and three in Top route 8. The top's VDD drop is 0.15 mV inside its share.

Record runs before this run
---------------------------

``runs/signoff.csv`` was renewed by whole ``--record`` runs of the four
configurations in the main checkout, 06:44 to 07:59 UTC, on the layouts of
this commit (the DEFs above) and the top bench of commit 97e2ecb: ambr_slice
and ambr_slice_eco SIGNOFF PASS; ambr_top and ambr_top_eco SIGNOFF FAIL on
``gatesim`` alone, whose gate-level runs with other seeds found that
bench's release timing wrong (run dense, seeds 2 and 7; run shaping, seed
3). The bench of commit d7f7bb6 and the model change of commit 49222c5
mend it (run record Mutant runs of the benches, section Release 2.0); this
run's ``gatesim`` passed at both tops. The record's figures do not depend on
the bench's checks, and this run's record check passed on them.
