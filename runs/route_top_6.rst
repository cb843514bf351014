Top route 6: overflow, hold and grid changes together
=====================================================

``make layout-top`` at the top's pinned five threads with the changes of
run records Top route 5 (answer and egress anchors, M5 straps every 8.64
um, the plain rule on the clock leaf into ``u_slice0`` and ``u_slice4``,
hold out of the setup repair on global routes, routed hold repair of the
missing ends alone) and Top grid 1 (M7 partner straps), on the synthesis
and slice views of run record Release 2. Then ``signoff run
signoff/ambr_top.toml --only ir,slack,electrical,clocks,routing,placement,parasitics
-j 8`` into a folder of its own, with Release 2's whole slice run beside
it, and ``make measure-flat measure-budget measure-clock
measure-channels`` and ``scripts/measure_ir.py`` pointed at those two runs.
The whole sign-off, drc, lvs, the bench checks and the ECO top were not
run on this layout, and the record of ``runs/signoff.csv`` is still
release 1.0's.

Port buffers
------------

The first build of the two changes together (``m1``) had no overflow at the
first route or at the start of detailed routing, and passed slack, clocks,
routing and ir, but failed sign-off's ``electrical`` check::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready

The tree stage's setup repair had rebuilt the cone behind ``out_ready``
(``remap7387``, a NAND2) and taken the port's buffer ``input50`` into it;
the buffer is still there after placement and gone in ``4_cts.odb``.
Release 1.0's placement did not lead the repair there. A second build
(``m2``) held every data port's net with ``set_dont_touch``; that kept
``out_ready``'s buffer, but the scan inputs, whose buffers the hold repair
puts on the port net, then had none, and hold failed by 56.5 ps from
``scan_in[11]``. The third build keeps the port buffers with
``set_opt_config -keep_port_buffers 1`` in each session that repairs
timing (tree, global routes, routed), and passes both checks.

Overflow
--------

The third build starts detailed routing with 1 track of overflow, 2 at the
first route, both in one horizontal gcell of the spine at x 113.4 to 114.0
um, y 150.5 to 151.0 um (capacity 20, usage 22), 4.4 um west of the gap
between columns 0 and 1; its nets are ``u_config``'s and column 0's egress
nets. The first build had none, so the track moves with placement; its
cause was not traced. The routing stage warns of it (GRT-1276), and the
detailed router ends with 0 violations. Release 1.0: 99 tracks at the
first route and 105 at the start of detailed routing.

Result
------

==================================== ========================== ==========================
Figure                               Release 1.0 (Release 2)    Top route 6
==================================== ========================== ==========================
overflow, first route                99 tracks                  2 tracks (x 113.4 um)
overflow at detailed routing start   105 tracks (97 in its log) 1 track
detailed route markers               0                          0
hold buffers (tree / global route /  2,022 (739 / 472 / 811)    995 (872 / 0 / 123)
after routing)
placed cells                         21,360                     20,016
wire length                          406,834 um                 401,289 um
setup slack, func SS / TT / FF       +90.5 / +210.7 / +276.7 ps +141.4 / +242.5 / +298.1 ps
hold slack, func SS / TT / FF        +27.1 / +15.1 / +6.0 ps    +15.4 / +7.3 / +1.8 ps
hold slack, shift SS / FF            +21.4 / +6.0 ps            +15.4 / +1.8 ps
clk / axi_clk mean, SS               433.3 / 426.9 ps           437.1 / 439.2 ps
clk / axi_clk mean, FF               261.2 / 264.6 ps           273.9 / 275.4 ps
clock skew, port skew                19.1, 11.7 ps              18.4, 9.3 ps
top's own drop, VDD                  15.69 mV, 2.24%            11.90 mV, 1.70%
top's own drop, VSS                  15.12 mV, 2.16%            11.29 mV, 1.61%
top's own cells, VDD / VSS           6.94 / 7.38 mV             8.68 / 9.63 mV
both levels added, worst             2.81%                      2.27%
spine, most nets on a cut            472 of 689 tracks          431 of 689 tracks
==================================== ========================== ==========================

Lines from the runs::

  PASS  placement    4 of 4 items passed, 17 s
  PASS  parasitics   3 of 3 items passed, 115 s
  PASS  electrical   13 of 13 items passed, 115 s
  PASS  slack        36 of 36 items passed, 116 s
  PASS  routing      6 of 6 items passed, 276 s
  PASS  clocks       16 of 16 items passed, 478 s
  PASS  ir           2 of 2 items passed, 576 s
  hold/func/FF: 0.001825 ns (at least 0), pb_in[152] to u_pbw_pipe.first_q[152]$_DFF_P_/D
  measure_ir: 0 level drops over their share: pass
  measure_channels: spine crossed by at most 431 nets (at x 322.1 um; at most 110 long ones) on 689 tracks: pass
  flat_timing: func_SS: setup WNS 49.7 ps, TNS 0.0 ps
  flat_timing: func_FF: hold WNS 1.8 ps, TNS 0.0 ps
  flat_timing: shift_FF: hold WNS 1.8 ps, TNS 0.0 ps
  measure-flat: pass
  budget_check: func_SS: 0 port paths over their share: pass
  budget_check: func_FF: 0 port paths over their share: pass
  measure_clock: ambr_top_SS: pass
  measure_clock: ambr_top_FF: pass

================================== ========================== ==========================
Measurement                        Release 1.0 (Release 2)    Top route 6
================================== ========================== ==========================
flat timing, func SS               setup +49.7, hold +27.1 ps setup +49.7, hold +15.4 ps
flat timing, func FF / shift FF    hold +6.0 / +6.0 ps        hold +1.8 / +1.8 ps
slice port paths over budget       0 of 1,448 at SS and FF    0 of 1,448 at SS and FF
worst top side                     700.5 of 722.1 ps          699.0 of 722.1 ps
                                                              (``u_slice7``
                                                              ``cfg_req_addr[1]``)
worst slice side                   296.4 of 388.8 ps          287.0 of 388.8 ps
slices' registers from top's mean  -11.9 to -3.3 ps SS,       -21.8 to -11.0 ps SS,
                                   -7.2 to +6.5 ps FF         -12.5 to -0.3 ps FF
top's port registers from mean     -11.7 to +6.1 ps SS        -8.9 to +9.1 ps SS,
                                                              -9.0 to +7.8 ps FF
channels                           10, none over 12 um        10, none over 12 um
================================== ========================== ==========================

The ECO top stage (``make eco-top-stage``) on this frozen top added, moved
and resized no cell; ``check-sram-placement`` passed and
``check-eco-top-frozen`` found the ECO top's DEF equal to the new frozen
top's, so its overflow is the frozen top's and its configuration's start
is this top. Its sign-off was not run.

Margins that fall
-----------------

* Hold at FF, +6.0 to +1.8 ps, at the pass-through first stage of
  ``pb_in[152]``. The routed repair now mends only the ends under its 3 ps
  margin and pads none that meet it (run record Top route 5), so ends sit
  just above it; sign-off's extraction reads 1.2 ps less than the flow's.
  The margin of the routed repair was not varied.
* The top's own cells' drop rises by 1.7 mV on VDD and 2.3 mV on VSS, the
  cost of the M5 straps every 8.64 um (review case T-5); the top's worst
  point is still a slice pin, and it falls by 3.8 mV.
* The slices' registers sit 21.8 ps before the top's mean at SS at worst
  (release 1.0: 11.9 ps), within the rule's 55.6 ps; the clock balance stage
  was not retuned.
* ``axi_clk`` comes 2.1 ps after ``clk`` at SS and 1.5 ps after it at FF
  (release 1.0: 6.4 ps before and 3.4 ps after), both closer.

Setup at SS rises to +141.4 ps. The tick counter, which Top route 5 found
at its worst, is not the worst end here; the reason was not traced.

Not run or open
---------------

* Overflow is 1 track at the start of detailed routing, not zero.
* The whole sign-off (bench, coverage, mutants, drc, lvs, antenna, power
  of its own, levels, goals), the ECO top's sign-off, ``make
  measure-scan``, ``measure-vt`` and ``measure-utilization``, the record
  runs and the release run.
* The hold buffers by end class and corner (``scripts/hold_table.py``) were
  not counted on this layout.
