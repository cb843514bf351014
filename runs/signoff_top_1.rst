Top sign-off 1
==============

Superseded by run record Release 2: this top is an earlier layout that
the committed files no longer make.

``signoff run signoff/ambr_top.toml -j 8 --record``, both modes, on the
layout of runs/route_top_1.rst (commit 52a500b, sign-off configuration of
commit fe196d8) and the slice's routed views. It took 60 minutes on the
shared machine, 57 of them in drc.

Verdict::

  SIGNOFF FAIL ambr_top (not signed off): 23 passed; failed: equiv, rtl,
  structure, ir; open: mutants, levels

What passed
-----------

Every layout check but ir passed: placement, macros, grid, routing, drc
(286 of 1,426 windows drawn, no marker beyond the 14 rules that stock blocks
break), lvs, parasitics, corners, slack, clocks, electrical and power, and
the function checks design, bench, coverage, gatesim, crossings, sdc,
constrained and exceptions.

============================== ==============================================
Figure                         Value
============================== ==============================================
setup slack, func              SS +134.7 ps, TT +244.3 ps, FF +303.7 ps
hold slack, func               SS +22.3 ps, TT +16.0 ps, FF +8.1 ps
hold slack, shift              SS +1.7 ps, TT +3.2 ps, FF +7.5 ps
setup slack, shift             SS +5,237.5 ps
clock skew, latency            28.1 ps, 387.9 ps (the top's own registers)
port skew                      19.2 ps
largest clock slew             30.4 ps at TT
power                          515.1 mW, 503.4 mW of it in the eight slices
                               at their own run's 62.92 mW
cells                          22,950 placed at the top, 269,683 at all
                               levels
bench latency                  9 cycles
============================== ==============================================

What failed, and the fix
------------------------

``structure``::

  fail constant_output: 2 constant outputs not listed under [[allow]] ...:
       s_axi_bresp[0], s_axi_rresp[0]
  fail drivers: 5 nets with drivers that can fight ...: scan_out[10],
       scan_out[12], scan_out[13], scan_out[14], scan_out[15]

Bit 0 of an AXI4-Lite response is 0 for OKAY and SLVERR alike; the
configuration now lists both under ``[[allow]]``. The five scan ports had
been moved by the stitch to new nets while the nets that they left kept the
ports' names, so the written netlist gave each port a second driver, the
slice output on the old net. ``post_global_place.tcl`` now renames such
nets (5 of them).

``equiv`` and ``rtl``::

  fail macros: 16 of 800 macro inputs differ from the synthesised netlist:
       u_slice7/scan_in[0], u_slice7/scan_in[2], u_slice6/scan_in[0], ...

The stitch feeds scan_in[0] and scan_in[2] of every slice from the top's
flops. With scan_en at 0 every slice flop takes D, so these pins are not
read in functional mode; the configuration now holds them at 0 in both
netlists (``[[inserted]] hold``).

``ir``::

  fail drop/VDD: 4.343 % (at most 3), 30.4 mV at u_slice7 (394.416, 73.596)
  fail drop/VSS: 5.5297 % (at most 3), 38.7 mV at u_slice4 (65.232, 73.98)

The slices draw 62.9 mW each by their own run, 55.6 mW of it in the SRAMs'
models, so the block draws 0.52 W, 3.7 W/mm2. The M8 and M9 meshes of 1.6 um
straps every 12.5 um covered a quarter of each layer, and each 16 um bump
pad met one strap of its rail. The meshes are now 2 um straps, the deck's
widest, every 6 um, two thirds of each layer, a pad meets two or three
straps, and the VSS bumps stand beside VDD's in each row (48 in place of
40).

``mutants`` stays open under its row in signoff/pending (24 of 30 caught),
and ``levels`` waits for the slice's own verdict, which is OPEN.

Second run
----------

The same command on the layout with the new meshes, the renamed nets and
the slices' clock balance (commit bed8c3a), stopped by hand in drc after 31
minutes, since a third layout was ready. Structure, equiv, rtl and ir
passed (ir with 378 VDD and 342 VSS feed points), and so did every other
check that had ended, but slack::

  fail hold/shift/SS: -0.009203 ns (at least 0), scan_en to
       u_released.count_q[12]$_DFF_P_/SE; 8 of 13652 endpoints miss

The flow repaired hold only in the functional mode, where scan_en is held at
0. The fix, a repair with scan_en free after the tree, is in
runs/route_top_2.rst.

Third run
---------

``--only`` every check but drc and mutants, into ``build/lay_top/signoff_3``,
on the layout of runs/route_top_2.rst (commit 82e88a0). 11 minutes::

  SIGNOFF PARTIAL ambr_top (not signed off): 26 passed; open: levels;
  not applicable: frozen, antenna, rebuilt, faults; not run: mutants, drc, record

============================== ==============================================
Figure                         Value
============================== ==============================================
setup slack, func              SS +53.9 ps, TT +193.4 ps, FF +264.3 ps
hold slack, func and shift     SS +27.9 ps, TT +14.4 ps, FF +7.2 ps
setup slack, shift             SS +5,225.7 ps
clock skew, latency            20.3 ps, 441.3 ps (the top's own registers)
port skew                      15.0 ps
largest clock slew             26.7 ps at TT
static drop at the top         2.24% (15.7 mV)
power                          515.5 mW
placed cells at the top        25,092
============================== ==============================================

The levels' drops add (``scripts/measure_ir.py``): the slice's own 4.01 mV
on VDD and 4.03 mV on VSS on top of the top's drop at each slice give at most
19.70 mV on VDD (2.81%, u_slice2) and 19.15 mV on VSS (2.74%, u_slice4),
within 3%.

Measurements
------------

The project's own measurements (``scripts/measure.mk``) on the third run's
netlist and parasitics (layout of commit 82e88a0) and the slice's last
sign-off, with ``MEASURE_TOP_FINAL`` and ``measure_top_spef`` pointed at
``build/lay_top/signoff_3``. Flat timing and clock arrivals read both levels'
netlists and SPEFs in sta, 8 to 14 minutes a corner.

=============================== ============================================================ =======
Measurement                     Figure                                                       Verdict
=============================== ============================================================ =======
channels                        6 plain gaps of 3.456 um; spine 11.88 um with rows, 689      pass
                                tracks a cut for at most 476 crossing nets
clock, SS                       top's registers 440.9 ps mean, spread 20.3 ps; port          pass
                                registers -5.2 to +14.8 ps; slices' registers -16.1 to
                                -12.4 ps from the top's mean; axi_clk 441.3 ps
clock, FF                       top's registers 281.5 ps mean, spread 16.2 ps; port          pass
                                registers -7.2 to +8.2 ps; slices' registers -12.5 to
                                -4.8 ps; axi_clk 249.0 ps, 32.5 ps before clk
flat timing, func SS            setup +49.7 ps, hold +13.6 ps, every net annotated           pass
flat timing, func FF            setup +271.4 ps, hold -3.2 ps on 10 pass-through inputs      FAIL
flat timing, shift SS           setup +5,236.3 ps, hold +13.6 ps                             pass
flat timing, shift FF           setup +5,995.0 ps, hold -3.2 ps on the same 10 paths         FAIL
Vt                              25,092 cells at the top, all LVT, 0% SLVT                    pass
scan flush, top                 16 chains of 4,050 or 4,051 flops through both levels,       pass
                                64,804 flops in 65,060 shift cycles (fourth run's netlist;
                                27 minutes, 21 of them building the bench)
budget                          70 of 1,448 slice port paths over the top's 65%              FAIL
IR, both levels added           VDD 19.70 mV (2.81%), VSS 19.15 mV (2.74%)                   pass
=============================== ============================================================ =======

Flat hold at FF misses on ``pb_in`` to the first stage in both modes, by
3.2 ps at most (10 paths, 20.5 ps in all). The port's 0 ps minimum delay counts from the
clock arrival of the register that the SDC takes as the mean; read flat, that
mean takes in the slices' 60,520 registers, which come 5 to 13 ps before the
top's, and the reference arrives at 250.7 ps against the first stages'
301.9 ps. Sign-off, which reads the top with the slices as views, takes the
top's registers and passes hold at FF by 7.2 ps.

The budget misses are listed in signoff/pending under ``ambr_top_budget``:
62 slice inputs give the top up to 759.0 ps (slices 3 and 7, the far end of
the distribution and configuration buses) and 8 slice outputs up to
833.7 ps (``out_valid`` and ``in_credit`` into the column merge and the
ingress credits), against 722.1 ps. No slice side is over its 388.8 ps.

At FF, axi_clk's tree arrives 32.5 ps before clk's, while at SS they are
0.4 ps apart: the 20 buffers at its port scale with the cells, the clk tree
also with its wires.

Fourth run
----------

``signoff run signoff/ambr_top.toml -j 7 --record``, both modes, on the same
layout as the third run (commit 82e88a0), with seven jobs so that the
measurements above could run beside it. 77 minutes, 76 of them in drc and
mutants::

  SIGNOFF FAIL ambr_top (not signed off): 27 passed; failed: mutants;
  open: levels

Every layout check passed: drc (286 of 1,426 windows, no marker beyond the
14 rules that stock blocks break), lvs, routing, grid, ir (2.24%), slack
(+53.9 ps setup at SS, +7.2 ps hold at FF, both modes), clocks (skew 20.3 ps,
port skew 15.0 ps, slew 26.7 ps at TT) and electrical. Mutants passed its
two measured items and failed the third only because its pending row,
``ambr_top:mutants``, still stood when the run read it and had nothing left
to cover; the row has since been taken out. Levels waits for the slice's
own verdict (OPEN).

Fifth run
---------

``signoff run signoff/ambr_top.toml --only
lock,design,bench,coverage,mutants,levels -j 8``, at commit 41dc9a8, after
the ``ambr_top:mutants`` row was taken out and the slice's third sign-off
ended OPEN. 17 minutes::

  PASS  mutants      2 of 2 items passed, 917 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF PARTIAL ambr_top (not signed off): 5 passed; open: levels

The bench caught 27 of 30 mutants (90%) and 16 of 20 in control logic (80%);
coverage was 100% of lines and 99.1% of branches. ``levels`` stays open
while the slice's verdict is OPEN. No whole run of the top followed this one.
