Release 2: make signoff from a clean checkout of commit 73326e0
================================================================

``make signoff`` on commit 73326e0, in a fresh clone of the repository whose
``build`` is a link to an empty folder, on this machine's 15 cores. Started
2026-12-23 07:44:27 UTC, ended 11:46:34 UTC (4 hours 2 minutes); make exited with status 2, since ambr_top_eco failed. Release run 1, on
commit 0e72b51, was stopped after the slice's run, since its top was not
the top of the record (run record Top clean rebuild 1); this run is the
first whole one.

What it ran, in the order of its log (``build/signoff_logs`` holds each
background step's log):

- The slice from synthesis to GDS, alone (8 threads), 07:44 to 07:47.
- The top from synthesis to GDS with its budget repair (5 threads), beside
  the slice's release-bar run; the top's layout took 5 minutes (07:47 to 07:52).
- ``signoff run signoff/ambr_slice.toml -j 8 --release``, 07:47 to 08:01.
- The ECO slice (``eco-source``, ``eco-slice``), 08:01 to 08:03.
- ``signoff run signoff/ambr_top.toml -j 8 --release``, 08:03 to 09:10,
  with the ECO top (``eco-top``, ``check-sram-placement``,
  ``check-eco-top-frozen``) beside it.
- ``signoff run signoff/ambr_slice_eco.toml -j 8 --release``, 09:10 to
  09:25, with ``make fourstate`` and ``make measure`` beside it and the next.
- ``signoff run signoff/ambr_top_eco.toml -j 8 --release``, 09:25 to 10:30.
- ``make measure-eco``, 10:30 to 11:46.

Every layout came out equal byte for byte to the clean build of Top clean
rebuild 1 (final DEF of the slice, the top and the ECO slice, compared with
``cmp``), so the flow repeats at its pinned thread counts.

Verdicts
--------

The tables below are printed by ``make release-table``
(``scripts/release_table.py``) from the four runs' ``report.json`` and the
status file ``build/signoff_status.txt``; a first call stopped on the ECO
top's ``frozen`` check, whose status ``error`` the script did not read yet,
and the script now lists it.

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

============================== ======== ========
Figure (ambr_top)              Frozen   ECO
============================== ======== ========
setup slack, func SS           +90.5 ps +90.5 ps
hold slack, func FF            +6.0 ps  +6.0 ps
hold slack, func SS            +27.1 ps +27.1 ps
placed cells                   21,360   21,360
IR drop, level alone           2.24%    2.24%
power                          514.9 mW 514.9 mW
drc markers beyond stock rules 0        0
mutants, all                   90.0%    90.0%
mutants, control               80.0%    80.0%
accepts per kcycle             1000     1000
releases per kcycle            1000     1000
latency                        9 cycles 9 cycles
============================== ======== ========

``lock`` is not applicable in the clone, which has no lock to compare with
(as in CI). Each configuration's record check passed: ambr_slice 16 of 16,
ambr_top, ambr_slice_eco and ambr_top_eco 17 of 17 figures within 2% of
``runs/signoff.csv``.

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

The ECO top is not signed off. Its layout needs no change at the top (the
ECO top stage added, moved and resized no cell), so its DEF is its frozen
start byte for byte, and the sign-off command refuses such a start. Under
the release bars an open item fails the run, so the pending row
``ambr_top_eco:frozen`` (a ``tool:`` row) gives SIGNOFF FAIL.
``check-eco-top-frozen`` stands in and passed in this run (the ECO top's DEF
equals the frozen top's).

The project's measurements
--------------------------

``make measure`` on the runs of ambr_slice and ambr_top (all pass):

=============================== ============================================
Measurement                     Figure
=============================== ============================================
flat timing, func SS            setup +49.7 ps, hold +27.1 ps
flat timing, func FF            setup +276.7 ps, hold +6.0 ps
flat timing, shift SS / FF      hold +27.1 ps / +6.0 ps; setup +5,002.8 /
                                +5,892.0 ps
port budgets, SS and FF         0 of 1,448 paths over; worst top side 700.5 ps
                                of 722.1 ps (u_slice7 ``cfg_req_wdata[27]``),
                                worst slice side 296.4 ps of 388.8 ps
IR drop, both levels added      worst 2.81% (u_slice2 and u_slice6, top 15.7 mV
                                + slice 4.0 mV), limit 3%
clock, SS                       top's clk registers at 433.3 ps, axi_clk's
                                at 426.9 ps; slices' registers -11.9 to
                                -3.3 ps from the top's mean
clock, FF                       top's clk registers at 261.2 ps, axi_clk's
                                at 264.6 ps; slices' registers -7.2 to
                                +6.5 ps from the top's mean
top's port registers            -11.7 to +6.1 ps from their mean at SS (5%
                                is 55.6 ps)
channels                        10, none wider than 12 um; at most 472 nets
                                cross a spine cut of 689 tracks
utilization of the slice        53.9% at the start (52.5 to 55.5)
SLVT                            0% of 35,349 slice and 21,360 top cells
scan flush                      slice: 4 chains, 7,565 flops; top: 16 chains,
                                64,804 flops through both levels
four-state reset runs           pass (``make fourstate``)
=============================== ============================================

``make measure-eco`` on the runs of ambr_slice_eco and ambr_top_eco:

=============================== ============================================
Measurement                     Figure
=============================== ============================================
flat timing, func SS            setup +11.8 ps, hold +26.1 ps
flat timing, func FF            hold +6.0 ps
port budgets, SS and FF         0 of 1,448 paths over; worst top side 700.5 ps
                                of 722.1 ps, its slice side 196.5 ps
IR drop, both levels added      no slice rail over 3.0%
SLVT                            1.4% of the ECO slice's 35,602 cells
scan flush                      slice: 4 chains, 7,544 flops; top: 16 chains,
                                64,636 flops through both levels
verdict                         measure-eco: pass (every measurement)
=============================== ============================================

The top's layout
----------------

================================ ==================================
Figure                           Release 2 (frozen top)
================================ ==================================
synthesized cells, placed cells  13,313; 21,360
hold buffers                     2,022
route overflow before detailing  97 tracks on 94 gcell edges
router markers after detailing   0
drc markers beyond stock rules   0
clock skew, port skew (SS)       19.1 ps, 11.7 ps
================================ ==================================

The top still goes to detailed routing with global-route overflow, against
the rule of starting it with none; the detailed route ends with no marker.
