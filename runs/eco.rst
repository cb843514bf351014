Slice ECO 1: the encapsulation overhead on the frozen routed slice
===================================================================

The late change was laid into the frozen routed slice (the database of Slice
clock tree, route and finish 2, build c) by ``make eco-slice``, from the
patch of the RTL in ``eco/rtl.patch``. Synthesis of the patched copy with the
frozen script gave 32,592 cells and 7,544 registers, against 7,565 in the
frozen netlist. The patch was found by function. Both netlists were simulated
on the same 16,384 random patterns of registers, macro outputs and ports, and
every register input whose values differed was taken as changed. Its cone was
copied from the new netlist down to nets whose values the layout already held.
A second simulation on new patterns found every register input of the edited
layout equal to the new netlist before the database was touched.

Edits
-----

====================================== ==========================================
What                                   Count
====================================== ==========================================
register inputs changed                36: ``u_bucket.p2_charge_q`` (15),
                                       ``u_bucket.p3_word_q`` (21, the level)
registers dropped                      21: ``u_bucket.p2_burst_less_charge_q``,
                                       each taken out of its scan chain
registers kept under a new cell name   20: ``u_bucket.p2_burst_q`` (now an enable
                                       flop in synthesis; the function is equal)
registers added                        0
cells added by the patch               218 (10 full adders, 7 majority gates)
gates swept                            151
====================================== ==========================================

Dropping a register closes its chain by joining its scan input to the next
flop's, so each of the chains that held one is shorter by the dropped flops and
has one inversion fewer for each. The scan flush was not run on the ECO
netlist.

Steps
-----

Each step ran in a session of its own and saved its database
(``build/pnr/ambr_slice_eco/steps``). Timing in the steps is the router's
extraction at one corner, 20 ps more pessimistic than sign-off's at SS here.

=========== =============================== ============== ========= =========== ==============
Step        Work                            Worst slack    Cells     Cells moved Nets routed
                                            before, after  added     / resized   again
=========== =============================== ============== ========= =========== ==============
1 patch     edits, new cells placed with    (setup at SS   218       0 / 0       531
            the frozen cells locked         -345.7 after)
2 setup SS  ``repair_timing -setup``        -345.7, -32.8  286       7 / 964     2,544
3 hold FF   none: no hold miss              +7.6, +7.6     0         0 / 0       0
4 setup SS  ``repair_timing -setup``        -32.8, -25.2   0         0 / 8       26
5 fill      fillers, supply connections     -              -         -           -
=========== =============================== ============== ========= =========== ==============

Of the 218 new cells, 61 started outside the region left for the late change
(floorplan document, section Slice) and were brought to its edge before
legalization. Detailed routing ended with no violation at every step. The
LEF written from the ECO slice equals the frozen slice's, and
``scripts/check_sram_placement.py`` found all 7 SRAMs at their frozen origin
and orientation. The whole of ``make eco-slice`` took 2 minutes at 3
threads.

Sign-off
--------

``signoff run signoff/ambr_slice_eco.toml --only
slack,electrical,frozen,goals,placement,routing,parasitics,power,ir -j 3``
(run ``eco_2``; power and IR in run ``eco_3``)::

  PASS  placement    4 of 4 items passed
  PASS  frozen       3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.005078 ns (at least 0), u_issue.p1_q[20]$_DFFE_PP_/QN
        to u_bucket.p2_charge_q[9]$_DFF_P_/D; 6 of 15849 endpoints miss, by 0.01884 ns in all
  PASS  routing      6 of 6 items passed

``goals`` passes the ECO's own goal (cells moved and resized, 1,017 of at most
1,758) and the outline, and errs on the bench figures, which a run without
the bench does not measure.

================================ ============== ============== =================
Figure                           Frozen         ECO            Source
================================ ============== ============== =================
setup slack, func SS             +49.7 ps       -5.1 ps        sign-off
hold slack, worst mode, FF       +8.6 ps        +7.2 ps        sign-off
hold slack, func SS              -              +25.4 ps       sign-off
cells added, removed             -              504, 172       sign-off frozen
cells resized, moved             -              914, 103       sign-off frozen
nets rerouted                    -              3,058          sign-off frozen
placed cells                     35,163         35,681         sign-off
cell area                        -              5,482.1 um2    sign-off
static IR drop, worst rail       0.58%          0.58% (4.0 mV) sign-off
power, typical corner            62.9 mW        62.9 mW        sign-off
================================ ============== ============== =================

The setup miss
--------------

The six failing endpoints are bits of ``u_bucket.p2_charge_q``. The path runs
from the issue register through the bearer word's forwarding compare to the
bearer's select (774 ps at SS in the ECO step's timing), and then through the
overhead adder. The patch forms the four sums first and lets the select pick
one, but synthesis shared the adder behind a multiplexer of the overheads, so
the select passes through five full adders before the register. The repair
took the slack from -345.7 ps to -25.2 ps in the steps (-5.1 ps at sign-off)
and spent most of the 914 resized cells doing so.

What went unchecked
-------------------

The scan flush on the ECO netlist, the benches, gatesim, antenna, DRC and LVS
of the ECO GDS, and sign-off's own ``equiv`` and ``rtl`` checks were not run.
Figures that pass through the SRAMs are estimates, since their views are
typical only.

Equivalence
-----------

``make eco-eqcheck-slice`` proved the netlist of the ECO database, scan chains
stitched and ``scan_en`` held at 0, equal to the patched RTL in 6 minutes at 2
threads::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
  replace, with registers free (not paired one to one), assuming inputs held at
  constants: scan_en=0

The top
-------

``make eco-top`` took the top's routed database, timed it on the ECO slice's
views one corner a session, and merged its GDS with the ECO slice's. The
slice's LEF is unchanged, so the top's placement and wiring stand. No repair
was needed: setup +9.8 ps at SS and hold +7.3 ps at FF in the steps' timing,
with no cell added, moved or resized. The run took 42 seconds at 2 threads.

``signoff run signoff/ambr_top_eco.toml --only slack,frozen -j 3`` (run
``eco_top_2``)::

  ERROR frozen       0 of 1 items passed, 6 s
        error run: frozen.start is the final layout itself
  FAIL  slack        35 of 36 items passed, 193 s
        fail min_period/func/SS: -0.026201 ns (at least 0), u_slice0/clk; 8 of 8 endpoints miss

Setup at the top's own paths meets by 53.9 ps and hold by 7.2 ps. The
minimum period fails at each slice's clock pin, because the ECO slice's slow
view carries the slice's own register-to-register miss (1.137 ns against
1.111 ns). It closes with the slice's setup miss. ``frozen`` cannot run while
the ECO top's DEF is the frozen top's byte for byte, as it is when no repair
is needed.

What follows
------------

The setup miss belongs to the structure of the charge, not to the layout.
Four more rounds of ``repair_timing -setup`` on the step 3 database gained
nothing (-25.3 ps to -25.1 ps in the steps' timing). A charge in which the
select picks one of four finished sums, kept so by synthesis, takes the five
full adders off the select's path. Swapping the path's cells to SLVT would
also close it, but the slice's flow, views and equivalence job read LVT only,
so that was not tried.
