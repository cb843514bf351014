Top route 7: no overflow at the top
===================================

``make layout-top`` at the top's pinned five threads, on the synthesis and
slice views that a clean build of commit e472a08 made (the slice's whole
run on that build passed: ``SIGNOFF PASS ambr_slice``, 29 checks). Three
builds, each from the one before:

- ``e472a08``: the layout of run record Top route 6, built again, as the
  "before" of every figure below. Its DEF has the same overflow as Top
  route 6's.
- ``a``: the egress anchors on diagonals, and every net routed again after
  the repair on global routes.
- ``b``: ``a`` with a setup margin of 90 ps in that repair. Adopted as
  commit 0e55845.

On ``a`` and ``b``: ``signoff run signoff/ambr_top.toml --only
ir,slack,electrical,clocks,routing,placement,parasitics`` into a folder of
its own, beside the slice's whole run. On ``b`` only: ``make measure-flat
measure-budget measure-clock measure-channels measure-ir`` and the hold
buffer table (``scripts/hold_buffers.tcl`` at SS and FF on sign-off's
netlist and extraction, ``scripts/hold_table.py``). The same layout was
built again in the main checkout from commit 0e55845; its DEF equals
``b``'s byte for byte. The record runs that followed on it are listed at
the end.

Overflow by region
------------------

The global router's reports name each gcell edge that is over its
capacity; the tightest area is the one that its GRT-9011 line gives.

================================ ================================= ================================= =================================
Route                            e472a08 (Top route 6's layout)    a                                 b (adopted)
================================ ================================= ================================= =================================
first route                      2 tracks: one horizontal gcell    0                                 0
                                 edge at x 113.43 to 114.00 um,
                                 y 150.48 to 151.05 um (capacity
                                 20, usage 22), column 0's egress
                                 block
tightest area, first route       x 323.8 um, y 151.6 um, 113%      x 334.0 um, y 149.3 um, 112%      x 334.0 um, y 149.3 um, 112%
                                 (column 2's egress block)         (column 2's egress block)         (column 2's egress block)
after the repair, incremental    2 tracks on 2 edges (GRT-9010),   1 track at x 321.48 um, y 149.34  1 track at x 312.36 um, y 149.91
route                            the same gcell                    um (capacity 20), column 2's      um (capacity 24, usage 25),
                                                                   egress block, with a clock leaf   column 2's egress block, at its
                                                                                                     M5 strap pair
routes that detailed routing     1 track (GRT-1276 at the routing  0                                 0 (the log's final congestion
starts from                      stage)                                                              report: 0 on every layer; no
                                                                                                     GRT-1276)
detailed route markers           0                                 0                                 0
================================ ================================= ================================= =================================

Cause. The egress anchors placed each column's 49 egress registers four a
row over 13 rows, each at the same four x: four upright stacks of flops a
column, one row apart. Column 0's fourth stack stood at x 113.3 um; the
flops ``column_data_q[9]`` to ``[41]`` stacked there in adjacent rows after
legalization, with their pins and the buffer entries' muxes around them,
and their horizontal nets filled the gcell edge at x 114.0 um. The tightest
area of the die was column 2's egress block in every build.

Fixes.

1. The floorplan generator shifts each egress anchor row east by a quarter
   of the anchor step (8.7 um in each column) from the row below it, four
   rows a cycle, so that the flops stand on diagonals. The answer and
   time anchors keep their x; the answer registers stay 2 um clear of the
   slices' ``clk`` pin (review case T-8). The first route then has no
   overflow.
2. The repair on global routes moves and resizes cells, and the
   incremental route after it reroutes only the nets that changed and
   keeps the overflow that they meet: 1 track in column 2's egress block
   in ``a`` and in ``b``. The hook now routes every net again after it;
   that route has none. Its log's final congestion report is the record:
   the router warns (GRT-1279) that a report file written by that route
   would hold the incremental route's marker, so none is written.

The ECO top (``make eco-top-stage``) was built again on this top: it added,
moved and resized no cell, ``check-sram-placement`` passed (7 SRAMs in
place) and ``check-eco-top-frozen`` found its DEF equal to this frozen top's,
so its overflow is the frozen top's.

Setup margin
------------

Build ``a`` passed the partial run with setup at SS +68.2 ps, below release
1.0's +90.5 ps. Its worst path is the tick counter's 32-bit increment,
``u_tick.u_ticks.count_q[1]`` to ``count_q[31]``: 33 cells and about 990 ps
of logic. The repairs of the tree and of the global routes work to a setup
margin of 0; that path met it there and stayed at small sizes (``SDFHx1``,
``NOR2x1``, ``NAND2x1``), where in Top route 6 the same repairs had sized
it up (``SDFHx2`` and ``SDFHx4``, ``NOR2x2``). Top route 5 had found the
same counter at its worst (+75.8 ps). Build ``b`` gives the repair on
global routes release 1.0's setup slack at SS, 90 ps, as its margin: it
resized 950 cells (679 up), removed 409 buffers and inserted 93. Setup at
SS is then +116.0 ps, at the accepted-count counter
(``u_accepted.count_q[0]`` to ``count_q[31]``).

Result
------

==================================== ========================== =========================== ===========================
Figure                               Release 1.0 (Release 2)    Top route 6                 Top route 7 (``b``)
==================================== ========================== =========================== ===========================
overflow, first route                99 tracks                  2 tracks                    0
overflow at detailed routing start   105 tracks (97 in its log) 1 track                     0
detailed route markers               0                          0                           0
hold buffers (tree / global route /  2,022 (739 / 472 / 811)    995 (872 / 0 / 123)         725 (684 / 0 / 41)
after routing)
standard cells in the routed netlist 21,360                     20,016                      19,815
setup slack, func SS / TT / FF       +90.5 / +210.7 / +276.7 ps +141.4 / +242.5 / +298.1 ps +116.0 / +232.6 / +292.6 ps
hold slack, func SS / TT / FF        +27.1 / +15.1 / +6.0 ps    +15.4 / +7.3 / +1.8 ps      +3.0 / +4.1 / +2.5 ps
hold slack, shift SS / FF            +21.4 / +6.0 ps            +15.4 / +1.8 ps             +3.0 / +2.5 ps
clk / axi_clk mean, SS               433.3 / 426.9 ps           437.1 / 439.2 ps            411.9 / 406.9 ps
clk / axi_clk mean, FF               261.2 / 264.6 ps           273.9 / 275.4 ps            250.5 / 240.7 ps
port skew, clk SS                    11.7 ps                    9.3 ps                      11.4 ps
top's own drop, VDD                  15.69 mV, 2.24%            11.90 mV, 1.70%             11.9 mV, 1.70%
top's own drop, VSS                  15.12 mV, 2.16%            11.29 mV, 1.61%             11.3 mV, 1.61%
top's own cells, VDD / VSS           6.94 / 7.38 mV             8.68 / 9.63 mV              8.48 / 8.90 mV
both levels added, worst             2.81%                      2.27%                       2.27%
spine, most nets on a cut            472 of 689 tracks          431 of 689 tracks           430 of 689 tracks
==================================== ========================== =========================== ===========================

Lines from the runs on ``b``::

  PASS  placement    4 of 4 items passed, 10 s
  PASS  electrical   13 of 13 items passed, 53 s
  PASS  parasitics   3 of 3 items passed, 54 s
  PASS  slack        36 of 36 items passed, 55 s
  PASS  routing      6 of 6 items passed, 137 s
  PASS  clocks       16 of 16 items passed, 233 s
  PASS  ir           2 of 2 items passed, 318 s
  setup/func/SS: 0.11598 ns, u_accepted.count_q[0]$_DFF_P_/QN to u_accepted.count_q[31]$_DFF_P_/D
  hold/func/SS: 0.003031 ns, in_data[37] to u_ingress.u_skid.first_q[37]$_DFFE_PP_/D
  hold/func/FF: 0.002487 ns, u_config.response_rdata_q[28]$_DFF_P_/QN to u_axi.rdata_q[28]$_DFF_P_/D
  drop/VDD: 1.6994 % (at most 3), 11.9 mV at u_slice7 (394.416, 73.596)
  drop/VSS: 1.6127 % (at most 3), 11.3 mV at u_slice5 (174.96, 73.98)
  flat_timing: func_SS: setup WNS 49.7 ps, TNS 0.0 ps
  flat_timing: func_SS: hold WNS 3.0 ps, TNS 0.0 ps
  flat_timing: func_FF: hold WNS 2.5 ps, TNS 0.0 ps
  flat_timing: shift_SS: hold WNS 3.0 ps, TNS 0.0 ps
  flat_timing: shift_FF: hold WNS 2.5 ps, TNS 0.0 ps
  budget_check: func_SS: 0 port paths over their share: pass
  budget_check: func_FF: 0 port paths over their share: pass
  measure_clock: ambr_top_SS: pass
  measure_clock: ambr_top_FF: pass
  measure_channels: 10 channels, 0 plain ones wider than 12 um: pass
  measure_channels: spine crossed by at most 430 nets (at x 322.1 um; at most 159 long ones) on 689 tracks: pass
  measure_ir: 0 level drops over their share: pass

================================== ========================== ========================== ==========================
Measurement                        Release 1.0 (Release 2)    Top route 6                Top route 7 (``b``)
================================== ========================== ========================== ==========================
flat timing, func SS               setup +49.7, hold +27.1 ps setup +49.7, hold +15.4 ps setup +49.7, hold +3.0 ps
flat timing, func FF / shift FF    hold +6.0 / +6.0 ps        hold +1.8 / +1.8 ps        hold +2.5 / +2.5 ps
slice port paths over budget       0 of 1,448 at SS and FF    0 of 1,448 at SS and FF    0 of 1,448 at SS and FF
worst top side, SS                 700.5 of 722.1 ps          699.0 of 722.1 ps          674.6 of 722.1 ps
                                                                                         (``u_slice7``
                                                                                         ``in_data[24]``)
worst slice side, SS               296.4 of 388.8 ps          287.0 of 388.8 ps          292.9 of 388.8 ps
slices' registers from top's mean  -11.9 to -3.3 ps SS,       -21.8 to -11.0 ps SS,      -21.9 to +5.4 ps SS,
                                   -7.2 to +6.5 ps FF         -12.5 to -0.3 ps FF        -13.0 to +17.8 ps FF
top's port registers from mean     -11.7 to +6.1 ps SS        -8.9 to +9.1 ps SS,        -6.4 to +11.4 ps SS,
                                                              -9.0 to +7.8 ps FF         -14.2 to +7.3 ps FF
channels                           10, none over 12 um        10, none over 12 um        10, none over 12 um
================================== ========================== ========================== ==========================

Hold buffers by end
-------------------

``scripts/hold_table.py`` on ``b``: the buffer's worst hold end, the corner
with less hold slack there, and the step that inserted it (names present
after the tree's stage, after the global route's stage, or later).

=========================== ===== ==== ===== ======= ====== ============ ============== =============
End                         all   SS   FF    untimed tree   global route after routing  worst FF hold
=========================== ===== ==== ===== ======= ====== ============ ============== =============
other register              285   1    284   0       273    0            12             +5.2 ps
scan input                  277   2    275   0       275    0            2              +8.8 ps
AXI slave                   155   0    155   0       128    0            27             +2.8 ps
not traced                  5     0    0     5       5      0            0
pass-through second stage   3     0    3     0       3      0            0              +19.4 ps
all                         725   3    717   5       684    0            41
=========================== ===== ==== ===== ======= ====== ============ ============== =============

The same table on release 1.0's top, built again from commit 02d2ea9 on the
same synthesis and slice views (its routed netlist has release 1.0's 2,022
hold buffers and 21,360 standard cells) and extracted by ``signoff run
signoff/ambr_top.toml --only parasitics``:

=========================== ===== ==== ===== ======= ====== ============ ============== =============
End                         all   SS   FF    untimed tree   global route after routing  worst FF hold
=========================== ===== ==== ===== ======= ====== ============ ============== =============
other register              789   0    789   0       274    28           487            +10.6 ps
pass-through first stage    655   0    655   0       0      433          222            +16.1 ps
scan input                  330   0    330   0       242    8            80             +12.6 ps
AXI slave                   223   0    223   0       198    3            22             +6.0 ps
pass-through second stage   16    0    16    0       16     0            0              +18.9 ps
not traced                  9     0    0     9       9      0            0
all                         2,022 0    2,013 9       739    472          811
=========================== ===== ==== ===== ======= ====== ============ ============== =============

The pass-through first stages took 655 buffers in release 1.0, from the
repair on global routes and after routing, and take none now: hold is out
of the setup repair on global routes, and the routed repair mends only the
ends that miss (run record Top route 5).

Five buffers from the tree's stage have no timed path through them in the
functional mode (the table reads that mode's constraints). Their ends were
not traced further.

The first run of the table read the SDC before the parasitics. The SDC's
port delays count from the registers' mean clock arrival, which then came
out without the clock wires, and the input-fed
``u_ingress.u_skid.first_q[43]`` read -5.9 ps of hold at FF where sign-off
reads the path as met. ``scripts/hold_buffers.tcl`` now reads the SDC after
the parasitics, and the same end reads +5.2 ps.

Margins that fall
-----------------

* Hold at SS, +27.1 ps (release 1.0) and +15.4 ps (Top route 6) to +3.0
  ps, and at TT +15.1 to +4.1 ps, at the input-fed skid register
  ``u_ingress.u_skid.first_q[37]``. The routed repair mends only the ends
  under its 3 ps margin and pads none that meet it (run record Top route
  5); with fewer hold buffers, ends sit nearer that margin. Hold at FF is +2.5 ps (release 1.0: +6.0 ps),
  at ``u_config.response_rdata_q[28]`` to ``u_axi.rdata_q[28]``, a
  ``clk`` to ``axi_clk`` path. The routed repair's margin was not varied.
* ``axi_clk`` against ``clk``: 5.0 ps before at SS and 9.8 ps before at
  FF (release 1.0: 6.4 ps before and 3.4 ps after; Top route 6: 2.1 and
  1.5 ps after). The tree's clock balance stage sets ``axi_clk``'s trunk to
  ``clk``'s mean at SS alone (its log: 426.3 and 424.9 ps at SS, 250.9 and
  241.7 ps at FF), so the FF gap follows the cells of the copied trunk.
  Sign-off's clock checks and ``make measure-clock`` pass; the balance at
  FF was not retuned.
* The slices' registers reach +17.8 ps after the top's mean at FF (Top
  route 6: -0.3 ps), within the rule's 55.6 ps.
* Setup at SS is +116.0 ps, above release 1.0's +90.5 ps and below Top
  route 6's +141.4 ps.

Record runs on this layout
--------------------------

In the main checkout at commit 0e55845, after the slice's and the ECO
slice's whole runs (``SIGNOFF PASS ambr_slice``, 29 checks;
``SIGNOFF PASS ambr_slice_eco``, 30 checks):

- ``signoff run signoff/ambr_top.toml --only
  size,placement,slack,exceptions,power,routing,bench,macros,constrained
  --record -j 4``: 9 checks passed, 15 figures written to
  ``runs/signoff.csv`` (setup +115.98 ps, hold +2.487 ps, power 514.6 mW
  with the slices, cell area 2,955.3 um2, wire length 400,968 um).
- The same groups of ``signoff/ambr_top_eco.toml`` with ``--record``: 9
  checks passed, 15 figures written (the frozen top's, with power 514.6 mW
  on the ECO slice's run).

These are partial runs, not a sign-off; the release run is the whole one.

Router commands in tools/
-------------------------

Commit 28193e7 moves the router's own repair commands and options out of
the top's hooks into ``tools/router.tcl``, as procedures that the hooks
call. ``make layout-top`` with it, in a checkout of its own on the same
synthesis and slice views, gave a DEF equal byte for byte to the one above,
so the record runs stand for it.
