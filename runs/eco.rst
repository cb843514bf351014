Slice ECO 1: the encapsulation overhead on the frozen routed slice
===================================================================

The top's part of this record (sections The top, ECO top sign-off 1 and the
ECO measurements) is superseded by run record Release 2: that top was
synthesized on slice views older than the final slice's, so the committed
files no longer make it (run record Top clean rebuild 1). The slice's part
stands: Release 2 made the ECO slice again byte for byte.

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
cells added by the patch               218 (27 full adders, 3 majority gates)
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
extraction at one corner. Two builds were made. Build ``a`` repaired with
LVT cells only, as the frozen slice was built. Its repair stalled at -25.2 ps
in the steps' timing (-5.1 ps at sign-off, run ``eco_2``), and four more
rounds of ``repair_timing -setup`` gained nothing. Build ``b`` (commit f93dff8)
lets repair take SLVT cells, keeps the flow's barred cells out, and fills gaps
in both threshold voltages.

=========== =============================== ================ ========= ============ ==============
Step        Work                            Worst slack,     Cells     Cells moved  Nets routed
                                            before, after    added     / resized    again
=========== =============================== ================ ========= ============ ==============
1 patch     edits; new cells placed with    setup at SS      218       0 / 0        531
            the frozen cells locked         -345.7 after
2 setup SS  ``repair_timing -setup``        a: -345.7, -32.8 a: 286    a: 7 / 964   a: 2,544
                                            b: -345.7, +1.9  b: 207    b: 1 / 540   b: 1,451
3 hold FF   none: no hold miss              a: +7.6; b: +8.9 0         0 / 0        0
4 setup SS  ``repair_timing -setup``        a: -32.8, -25.2  0         a: 0 / 8     a: 26
                                            b: +1.9, none
5 fill      fillers and decaps, supplies    -                -         -            -
=========== =============================== ================ ========= ============ ==============

Of the 218 new cells, 61 started outside the region left for the late change
(floorplan document, section Slice) and were brought to its edge before
legalization. Detailed routing ended with no violation at every step. Build
``b`` holds 490 SLVT cells of 35,602 (1.4%). The LEF written from the ECO
slice has the frozen slice's outline and pins; the SLVT cells add their
implant layers to its obstructions. ``scripts/check_sram_placement.py`` found
all 7 SRAMs at their frozen origin and orientation. ``make eco-slice-layout``
took 1 minute 39 seconds at 3 threads.

Sign-off
--------

``signoff run signoff/ambr_slice_eco.toml --only
slack,electrical,frozen,goals,placement,routing,parasitics -j 2`` on build
``b`` (run ``eco_4``; ``--only power,ir`` in run ``eco_5``, both passing)::

  PASS  placement    4 of 4 items passed, 18 s
  PASS  frozen       3 of 3 items passed, 113 s
  PASS  electrical   13 of 13 items passed, 590 s
  PASS  parasitics   3 of 3 items passed, 593 s
  PASS  slack        36 of 36 items passed, 595 s
  PASS  routing      6 of 6 items passed, 759 s
  ERROR goals        3 of 5 items passed, 0 s

``goals`` passes the ECO's own goal (cells moved and resized, 504 of at most
1,758) and the outline, and errs on the bench figures, which a run without
the bench does not measure. Build ``a`` (run ``eco_2``) failed ``slack`` at
setup, func SS, by 5.1 ps on 6 bits of ``u_bucket.p2_charge_q``.

================================ ============== ============== ============== =================
Figure                           Frozen         ECO build a    ECO build b    Source
================================ ============== ============== ============== =================
setup slack, func SS             +49.7 ps       -5.1 ps        +11.8 ps       sign-off
hold slack, worst mode, FF       +8.6 ps        +7.2 ps        +8.3 ps        sign-off
cells added, removed             -              504, 172       425, 172       sign-off frozen
cells resized, moved             -              914, 103       484, 20        sign-off frozen
nets rerouted                    -              3,058          1,939          sign-off frozen
placed cells                     35,163         35,681         35,602         sign-off
cell area                        -              5,482.1 um2    5,493.8 um2    sign-off
static IR drop, worst rail       0.58%          0.58%          0.58% (4.0 mV) sign-off
power, typical corner            62.9 mW        62.9 mW        62.9 mW        sign-off
================================ ============== ============== ============== =================

The charge path
---------------

The path that build ``a`` could not close runs from the issue register
through the bearer word's forwarding compare to the bearer's select (774 ps
at SS in the steps' timing), and then through the overhead adder into
``u_bucket.p2_charge_q``. The patch forms the four sums first and lets the
select pick one, but synthesis shared the adder behind a multiplexer of the
overheads, so the select passes through five full adders before the register.
Build ``b`` closes it with 490 SLVT cells and half the resizing of build
``a``. The structure is still the weakest path of the slice.

What went unchecked
-------------------

The scan flush on the ECO netlist, the benches, gatesim, antenna, DRC and LVS
of the ECO GDS, the Vt share by ``make measure-vt``, and sign-off's own
``equiv`` and ``rtl`` checks were not run.
Figures that pass through the SRAMs are estimates, since their views are
typical only.

Equivalence
-----------

``make eco-equivalence-slice`` proved the netlist of the ECO database, scan chains
stitched and ``scan_en`` held at 0, equal to the patched RTL: build ``a`` in 6
minutes at 2 threads, build ``b`` with its SLVT cells in 6 minutes at 1
thread. The checker's verdict lines are kept with the tools' log excerpts.

The top
-------

``make eco-top`` took the top's routed database, timed it on the ECO slice's
views one corner a session, and merged its GDS with the ECO slice's. The
slice's LEF keeps its outline and pins, so the top's placement and wiring
stand. No repair was needed: setup +9.8 ps at SS and hold +7.3 ps at FF in the
steps' timing, with no cell added, moved or resized. The run took 69 seconds
at 1 thread.

``signoff run signoff/ambr_top_eco.toml --only slack -j 2`` on the views of
build ``b`` (run ``eco_top_4``)::

  PASS  slack        36 of 36 items passed, 272 s
  figures: period_ns=1.111 setup_slack_ns=0.053948 hold_slack_ns=0.007174

On the views of build ``a`` (run ``eco_top_2``) the same check failed the
minimum period at each slice's clock pin by 26.2 ps, since the slice's slow
view carried its own register-to-register miss. In that run ``frozen``
stopped with "frozen.start is the final layout itself": with no repair, the
ECO top's DEF is the frozen top's byte for byte, and the check has nothing to
compare. It was not run on build ``b``'s top, which is the same database.
The top was timed by the slice's views, not flat.

Sign-off of the ECO
-------------------

The ECO was built again in this checkout by ``make eco-source eco-slice
eco-top`` (commit b51ceda, three threads) on the frozen slice of Slice
sign-off 4 and the frozen top of Top sign-off 2, and gave the same edits and
figures as build ``b``. ``make check-sram-placement`` found all seven SRAMs
at their frozen origin and orientation.

``signoff run signoff/ambr_slice_eco.toml -j 8 --record``, 20 minutes::

  PASS  frozen       3 of 3 items passed, 241 s
  PASS  drc          3 of 3 items passed, 1064 s
  PASS  ir           2 of 2 items passed, 1150 s
  PASS  mutants      2 of 2 items passed, 1155 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS ambr_slice_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

================================ ============== ==============
Figure                           Frozen slice   ECO
================================ ============== ==============
setup slack, func SS             +49.7 ps       +11.8 ps
hold slack, FF                   +8.6 ps        +8.3 ps
cells added / removed            -              425 / 172
cells resized / moved            -              484 / 20
moved plus resized (goal 1,758)  -              504
nets rerouted                    -              1,939
IR drop, slice alone             0.58%          0.58% (4.0 mV)
power                            62.9 mW        62.9 mW
mutants, all / control           26/30, 20/20   26/30, 20/20
lines, branches covered          100%, 99.3%    100%, 99.3%
================================ ============== ==============

The top with the ECO slice was not signed off in a whole run. A run of
every check but mutants, drc and the checks that follow a whole run
(``--only``, 25 checks, folder ``build/verif/eco_top_partial``) passed all 25:
setup +154.1 ps at SS and hold +3.3 ps at FF, bench, coverage,
gatesim, equiv, rtl, lvs, ir and power among them. ``frozen`` at the top
stands on ``make check-eco-top-frozen`` (``signoff/pending``), since the ECO
top's DEF equals the frozen top's. The top's mutants on the patched RTL
passed with 27 of 30 and 16 of 20 in the function run of the patch
(run record ECO of the encapsulation overhead). The scan flush of the ECO slice's
final netlist passes (``make measure-scan-slice`` on the ECO slice sign-off):
4 chains hold all 7,544 flops, 21 fewer than the frozen slice's 7,565 since
the dropped registers left their chains. Not run on the ECO at that point: a
whole run of the top (made since, section ECO top sign-off 1), and
``--release``.

The project's measurements of the ECO ran as ``make measure`` with
``MEASURE_DIR=build/measure_eco``, the ECO slice's sign-off folder and the
ECO top's ``--only`` run folder (``build/verif/eco_top_partial``), since the
top's ECO configuration has had no whole run. Flat timing passes in both
modes at SS and FF: setup +11.8 ps at SS, hold +22.9 ps at SS and +3.3 ps
at FF, +8.3 ps inside the slices at FF, every net annotated. The port budget
misses at SS on the same 9 paths as the frozen design (up to 763.0 ps), and
passes at FF. SLVT is 1.4% of the ECO slice's cells and 0% of the top's. The clock
measurements pass at SS and FF at both levels.
The IR drop of that ``--only`` run is not valid: it ran before the ECO
slice's whole run had finished, so it counted no power in the slices (0 mW
of macro power against 503.4 mW in Top sign-off 2), and read 0.66% for the
top alone. A run of ``power`` and ``ir`` alone after it (folder
``build/verif/eco_top_ir``) counted each slice with the 62.92 mW of the ECO
slice's run: 514.9 mW in all, and 2.24% (15.7 mV) for the top alone. With
the ECO slice's own drop added (``scripts/measure_ir.py``), the worst rail
is 2.80% (u_slice7, 15.6 mV and 4.0 mV), within 3%, as in the frozen design.

ECO top sign-off 1
------------------

Superseded by run record Release 2, whose ECO top run (``ambr_top_eco``)
replaces this one on the top that the committed files make.

``make eco-top`` ran again on the budget-repaired top (run record Top budget
repair 1, commit f02b046): its setup steps now carry the slice port budgets
as well. On the ECO slice's views the budget constraints meet (+1.0 ps in
the steps' session), hold at FF is +6.7 ps, no cell changed, and the ECO
top's DEF equals the budget-repaired top's (``make check-eco-top-frozen``;
``make check-eco-top-frozen-broken`` fails on a moved component, as it
should).

``signoff run signoff/ambr_top_eco.toml -j 8 --record``, after Top sign-off
3, with the ECO slice's whole run (above) in ``build/signoff/ambr_slice_eco``.
It took 75 minutes, 63 of them in drc::

  OPEN  frozen       0 of 1 items passed, 8 s
        error run: frozen.start is the final layout itself [open: tool: ...]
  PASS  ir           2 of 2 items passed, 619 s
  PASS  lvs          7 of 7 items passed, 686 s
  PASS  mutants      2 of 2 items passed, 2612 s
  PASS  drc          3 of 3 items passed, 3758 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF OPEN ambr_top_eco (not signed off): 29 passed; open: frozen; not
  applicable: antenna, rebuilt, faults, record

Every check but ``frozen`` passes, ``levels`` on the ECO slice's whole run
(``build/signoff/ambr_slice_eco/report.json says PASS``). ``frozen`` is the
``tool:`` row of ``signoff/pending``: with no change needed at the top, the
ECO top's DEF is its start byte for byte, and sign-off refuses that start
as "the final layout itself". ``make check-eco-top-frozen`` stands in.

================================ ================== ==================
Figure                           Top sign-off 3     ECO top sign-off 1
================================ ================== ==================
setup slack, func SS             +141.7 ps          +141.7 ps
hold slack, SS / FF              +22.9 / +3.4 ps    +22.9 / +3.4 ps
clk / axi_clk mean, FF           258.1 / 249.2 ps   258.1 / 249.2 ps
IR drop, top alone               2.24% (15.7 mV)    2.24% (15.7 mV)
power, with the slices           514.9 mW           514.9 mW
mutants, all / control           27/30, 16/20       27/30, 16/20
lines, branches covered          100%, 99.1%        100%, 99.1%
drc markers beyond stock rules   0                  0
================================ ================== ==================

The slices are timed by their views at the top: the ECO slice's slow view
carries its own +11.8 ps, which flat timing reads (below).

``make measure-eco`` on the two ECO whole runs (logs in
``build/measure_eco``) passes in full. Flat timing passes in both modes at
SS and FF: setup +11.8 ps at SS (inside the ECO slice), hold +22.9 ps at SS
and +3.4 ps at FF (+8.3 ps inside the slices at FF), every net annotated.
The port budget passes at SS and FF, with no path over: the worst top side
is 705.7 ps of 722.1 ps, the worst slice side 289.2 ps of 388.8 ps (9 paths
over before the top's budget repair). IR drop with both levels added is
2.81% at worst (u_slice2 VDD: 15.7 mV of the top, 4.0 mV of the slice).
The slices' registers lie -12.6 to -1.1 ps from the top's mean at SS. SLVT
is 1.4% of the ECO slice's cells and 0% of the top's. The scan flush passes
at both levels: 4 chains of the ECO slice hold all 7,544 flops, and the
top's 16 chains through both levels all 64,636::

  budget_check: func_SS: 0 port paths over their share: pass
  budget_check: func_FF: 0 port paths over their share: pass
  measure_ir: 0 slice rails over 3.0%: pass
  measure-flat: pass
  measure-clock: pass
  SCAN PASS: 4 chains, 7544 flops
  SCAN PASS: 16 chains, 64636 flops

Not run on the ECO: ``--release``, and the release run from a clean
checkout.

Release bars on the ECO slice
-----------------------------

``signoff run signoff/ambr_slice_eco.toml -j 8 --release`` at commit
fd04962, on this checkout's build (the ECO slice of Slice ECO 1), not from a
clean checkout. A first call with ``--record`` as well stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make signoff`` now runs each configuration under the release bars
alone, and ``make signoff-record`` writes the record in runs of its own.
The run took 20 minutes::

  PASS  frozen       3 of 3 items passed, 165 s
  PASS  drc          3 of 3 items passed, 1091 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ambr_slice_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

Its 17 figures lie within 2% of ``runs/signoff.csv``. The other three
configurations had no release-bar run; ``ambr_top_eco`` would fail one
while its ``frozen`` row stays open, since a release fails on an open item.
