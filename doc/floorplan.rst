Liger-AMBR floorplan
====================

The block is a die of two rows of four slices with a spine between the rows
and a strip at each end. This document derives the outline, the macro and pin
places, the power grids and the scan chains, and says how you build and check
them. The Python generators in ``floorplan/`` write the numbers below into Tcl
for the flow; the hooks in ``flow/`` apply them.

Die
---

The requirements fix a rectangle of about 1.5:1, long side east-west, from a
54% starting utilization in each partition. The architecture (section First
floorplan) fixes the rest of the plan:

============================ ============ ==========================================
Item                         Size         Derivation
============================ ============ ==========================================
west strip                   12.096 um    12 um, rounded up to the 0.432 um step
east strip                   about 8 um   what the die's width leaves east of the
                                          last column
spine                        11.88 um     44 rows of 0.27 um, the most within 12 um
column gap                   3.456 um     8 steps of 0.432 um; at most 12 um
edge margin, north and south 0.54 um      2 rows; no row fits beside a slice there
slice halo, top level        1.728 um     half the column gap, so the gaps hold no
                                          rows; 0.54 um to the spine
============================ ============ ==========================================

The 0.432 um step is the least common multiple of the site width (0.054 um)
and the M4 and M5 pitch (0.048 um). A slice placed on it keeps its pins on
the top's M5 tracks.

With a slice core of ``W x H`` holding the measured area ``A`` at 54%, the
die is ``(12 + 8 + 3 x 3.456 + 4 W) x (2 H + 11.88 + 2 x 0.54)``. Setting the
width to 1.5 times the height with ``W = A / 0.54 / H`` gives

``2 x 1.5 H^2 + (1.5 x (11.88 + 1.08) - (20 + 10.368)) H - 4 A / 0.54 = 0``

The slice outline is that core with a 1.08 um margin on each side, rounded up
to 0.432 um in x and 1.08 um (4 rows, which keep the rails' order under MX)
in y. ``floorplan/slice_floorplan.py`` measures ``A`` from the synthesized
netlist, with every flop counted at its scan flop's area, since the flow
swaps them, and the seven SRAMs at their LEF size (2,889 um2). The
architecture's estimate of 7,300 um2 gives a slice of 101.52 x 139.32 um and
a die of 436.752 x 291.6 um (1.50:1). The RTL of releases 1.0 and 1.1 was
frozen at commit 6ff51b2, whose netlist gave a slice of 106.272 x 144.72 um
and a die of 455.76 x 302.4 um. The RTL of release 2.0, which stores the
timing wheel by session, is frozen at commit 3538759. Its netlist holds
3,287 um2 of cells with scan flops, so ``A`` is 6,176 um2, and
``flow/ambr_slice/flow.mk`` sets ``SLICE_OUTLINE`` to the generator's result,
93.744 x 128.52 um (12,048 um2, 53.4% of its core). The slice no longer
follows its netlist. The top's generator places eight such slices and gives
a die of 405.648 x 270.0 um (109,525 um2, 1.50:1).

===================== ===================== =====================
Figure                Release 1.1           Release 2.0
===================== ===================== =====================
slice cells, with     5,118 um2             3,287 um2
scan flops
slice outline         106.272 x 144.72 um   93.744 x 128.52 um
die                   455.76 x 302.4 um     405.648 x 270.0 um
column step           109.728 um            97.2 um
===================== ===================== =====================

Slice
-----

All slice signal pins face the spine. In the slice's own frame that is the
south edge; the south row is placed MX, so its south edge turns north.

=================== =========================== =========== ===========================
Macro               Place                       Orientation Why
=================== =========================== =========== ===========================
session SRAM        west edge, 6.48 um above    MY          its pins face east, into
``fakeram7_128x64`` the spine edge                          the bucket loop beside it
bearer SRAMs        west edge, stacked above    MY          pins east, into the bearer
``fakeram_256x64``  the session SRAM                        queue logic
regfiles            2 x 2 at the east edge,     R0          pins west, toward the
``fakeregfile_*``   6.48 um apart in x                      descriptor store logic
=================== =========================== =========== ===========================

The generator finds each SRAM by its master and orders the instances by name,
so the banks land in the same order in every run. An SRAM's pins are M4
shapes 0.024 um wide on one edge, 0.144 um apart, and its M4 supply stripes
start 0.024 um behind them. The router reaches every pin cleanly only when an
M5 track runs along the pin edge, so each macro's pin edge stands on an M5
track (x = 0.012 + 0.048 k um); off the track, the trial route left 1,546
spacing and short markers at the regfile pins, and on it none. Macros stand
on the M4 pitch in y (0.048 um), so the pins lie on M4 tracks. They are
0.96 um apart in y, so the row cut (1.08 um beside a macro, 0.54 um above
and below) leaves no sliver row between them. The 6.48 um channel between the
regfile columns carries only the east column's pin wires, which leave it on
M5 and cross the west column on M6: its rows and taps are taken out
(``channels.tcl``), and that column's hold buffers stand west of the west
column.

The wheel, the scheduler and the configuration logic are left to the placer
in the middle of the slice, away from the pins. A density limit of 55%
covers 36 x 29.6 um east of the session SRAM, where the refill multiplier and
the charge of the bucket sit. The late change's adder forms ``length +
overhead[select]`` in the stage ahead of the loop, beside the multiplier, and
the deficit takes the same sum (slice micro-architecture), so this one region
serves both charges. On the trial slice netlist of 32 wheel slots, 1,513 of
the bucket's 1,908 cells and all 20 refill registers stand inside it. A
narrower region (24 um at 45%) pushed the refill logic out beyond its east
edge. The limit guides global placement only: the detailed placer takes such
a blockage as hard, so ``flow/hooks/drop_density_blockages.tcl`` removes it
before legalization.

The 185 slice pins are spread over the middle 68% of the south edge on M5,
in this order from west to east: ``in_valid``, ``in_data``, ``in_credit``,
``tick``, ``rst_n``, ``scan_en``, ``scan_in``, the configuration requests,
``clk``, the configuration answers, ``scan_out``, ``out_credit``,
``out_valid`` and ``out_data``. Ingress thus lands beside the bucket and
egress beside the descriptor store.

Top level
---------

``u_slice0`` to ``u_slice3`` stand in the north row, R0, west to east, and
``u_slice4`` to ``u_slice7`` in the south row, MX, so that column ``c``
holds slices ``c`` and ``c + 4``. The top's rows remain in the strips and the
spine only.

============= ============= ===========================================================
Edge          Layer         Pins, in order
============= ============= ===========================================================
west          M4            AXI write channels, ``clk``, ``axi_clk``, ``rst_n``,
                            ``in_*``, AXI read channels, ``scan_en``, ``scan_in``,
                            ``scan_out``, north to south; ingress lands beside the spine
east          M4            ``out_valid``, ``out_ready``, ``out_data``, centred on the
                            spine
north         M7            ``pb_in[575:0]``
south         M7            ``pb_out[575:0]``, each at its ``pb_in`` bit's x
============= ============= ===========================================================

Bit ``i`` of the pass-through bus sits on the ``i``-th of 576 M7 tracks
spread evenly over the four columns, among the tracks that keep 0.2 um clear
of the top's M7 straps. Its wire runs straight over a north-row slice, whose
LEF leaves M7 free, to the spine and on over a south-row slice. Global
placement pulls the output side of each bit toward its south pin, over the
slice, and the buffers that it adds there can only stand in the spine.
``flow/ambr_top/pass_through.tcl`` therefore takes the buffers off each bit's
path after global placement, keeps or adds one port buffer at each end, and
stacks the cells at the bit's x: the input buffer and the first stage in the
5 rows at the north edge of the spine, the second stage and the output
buffer in the 5 rows at its south edge. One stage of the 144 bits of a
column takes about 2.2 rows (a buffer and a flop, 1.62 um, every 0.75 um).

The spine's other 30 rows hold the logic that serves the columns. Global
placement spreads that logic along the spine unless it is held, because the
egress merge of every column also reaches the east strip and the answer
registers reach the west strip. ``floorplan/top_floorplan.py`` therefore
writes ``placement.tcl``, which the flow runs after the floorplan:

========================= ================================================ ============================
Guide                     Cells                                            Place
========================= ================================================ ============================
anchor ``egress<c>``      column ``c``'s column register (data, valid,     from the slices' ``out_data``
                          backlog, 49 flops)                               pins to the slice's east
                                                                           edge, each row a quarter
                                                                           step east of the one below
anchor ``answer<c>``      column ``c``'s configuration answer register     west of the slices'
                          (33 flops)                                       ``cfg_rsp_*`` pins, as wide
                                                                           as they are, 2 um clear of
                                                                           the ``clk`` pin
anchor ``time<c>``        the tick and reset stages of slices ``c`` and    at the ``tick`` pin
                          ``c + 4`` (4 flops)
fence ``east``            the east merge, each column's east buffer and    east strip, 100 um either
                          the output skid (2,002 cells)                    side of the spine's middle
========================= ================================================ ============================

An anchored flop is FIRM through global placement, in every other row from
row 6 to row 33 of the spine and at least 1.512 um from the next, so the
merge logic gathers round it. The egress rows are staggered so that the
flops stand on diagonals: in upright stacks, four a row at the same x, they
filled a gcell edge of column 0's egress block 2 tracks over its capacity
(run record Top route 7). ``post_global_place.tcl`` releases the anchors
and lifts the fence before repair and legalization. The placer takes every
fence as exclusive: the cells outside it lose its area, and clock and repair
buffers join no fence. Kept through the tree, the east fence left leaves of
19 to 25 east-strip flops on 47 um of wire at 80 ps of clock slew. Fences
over the spine itself would leave the pass-through stages and every repeater
the 10 band rows alone.

Spine tracks
------------

Every east-west wire of the top runs in the spine. The slices block M1 to
M6, and M7 is vertical, so the spine's 11.88 um carry all of it on M2, M4
and M6. The table counts the tracks that cross a cut of the spine
(``scripts/measure_channels.py`` on the routed top of runs/route_top_1.rst,
commit 52a500b).

======= ======== ================================== ======= ==================== ====================
Layer   Pitch    Taken by supply                    Tracks  Router's reserve     Left to the router
======= ======== ================================== ======= ==================== ====================
M2      7 a row  one rail a row                     266     20% (was 25%)        213 (was 200)
M4      48 nm    none                               247     10% (was 25%)        222 (was 185)
M6      64 nm    one strap pair, 11 tracks          176     10% (was 25%)        158 (was 123)
total                                               689                          593 (was 508)
======= ======== ================================== ======= ==================== ====================

Before this floorplan the spine held two M6 strap pairs (164 M6 tracks, 677
in all). The demand follows from the RTL, at a cut inside column ``c``:

========================================= ===========================
Wires                                     Count at a cut in column c
========================================= ===========================
distribution bus and valids               46 + 2 (4 - c)
configuration request and valids          43 + 2 (4 - c)
configuration answers to the west strip   33 (3 - c), and half of
                                          column c's
egress column registers to the east strip 49 c
credits, ticks, resets, scan chains       about 30 - 4 c
========================================= ===========================

That is 250 to 270 wires that cross the whole cut. The 370 slice pins of
each column (185 from each row, 0.39 um apart) and the logic behind them add
local wires. The measured crossing peaks at 479 nets at x = 292 um at
placement and 470 at x = 152 um in the routed top, 70% of the 689 tracks.

The earlier floorplan overflowed global routing by 4,595 tracks (M2 1,239,
M4 1,975, M6 1,381) on this synthesis and the slice's routed views, with 477
nets at its worst cut. The platform's 25% reserve on every layer left 508
tracks a cut for that demand. The long wires run on M4 and M6 with few vias,
so ``flow/ambr_top/fastroute.tcl`` keeps 10% of those layers back and 20% of
M2, under the cells' pins. On the same placement that alone brought the
overflow to 132 tracks. The anchors, the east fence, the single M6 pair and
a placement density of 0.50 brought it to 82 at placement and to 77 after
the tree and the repairs (runs/route_top_1.rst), most of them at two cuts
(x = 150 um and 290 um) where the pins of columns 1 and 2 meet the long
wires. Detailed routing ended with no marker, so the reserve held. Route 2
(runs/route_top_2.rst), with 5,880 hold buffers in place of 3,716, left 132
tracks at the same two cuts, and again no marker.

The pass-through takes 576 of the M7 tracks over the slices. A slice of
release 1.1 is 106.272 um wide, 1,660 M7 tracks, of which the straps (0.544
um with 0.2 um clear every 5.4 um) take 17%. Its 144 bits use 11% of the
rest. A slice of release 2.0 is 93.744 um wide, 1,464 M7 tracks, and its 144
bits use 12% of those that the straps leave.

On the die of release 2.0 the spine's worst cut is crossed by 428 nets,
against 430 in release 1.1. The columns' merge logic peaks over about 10 um
(422 nets at x 165.6 um in column 1, 438 at x 286.7 um in column 2), and
where such a peak fell on an M5 pair of the top's grid, the pair's V2-V4
stacks left the cut full over the spine's height. The M5 pairs therefore
start half a pitch from the core's edge (offset 5.40 um), which took the
global routes' overflow from 21 to 4 tracks (run record Top route 8).

Power
-----

The static drop may reach 3% of the supply on each rail, and the drops of
the two levels add. The plan gives 1% to the slice and 2% to the top.

The slice grid has M1 and M2 rails on every row, M5 straps (0.12 um) and M6
straps (0.288 um), one VDD and one VSS strap every 4.32 um on each layer. The
M6 straps are the slice's supply pins. The SRAMs' M4 supply pins join the M5
straps that cross them.

The top grid repeats the rails in the strips and the spine. Its M5 and M6
straps come every 8.64 um rather than 4.32 um. Each M5 strap joins the rails
through V2 to V4 stacks, whose M4 pads take spine tracks, and one M6 pair
crosses the spine, whose tracks carry every east-west wire (section Spine
tracks); the M6 straps still meet every M5 strap of the strips. Over the whole die it
adds M7 straps of 0.544 um, one VSS and one VDD every 10.8 um, which cross
the slices' M6 pins. Beside each of them stands a 0.288 um partner strap of
the other net, in the first gap of the pass-through east of it, so that a
slice's M6 pins meet a strap of their own net about every 5.4 um rather than
every 10.8 um. Over the whole die it also has meshes on M8 and M9 of 2 um straps, the deck's
widest, 1 um apart: one VDD and one VSS every 6 um, two thirds of each layer.
The M9 straps are the block's supply pins. The V6
cuts stand 0.34 x 0.08 um apart and the V8 cuts 0.114 um apart, as the ASAP7
deck's via spacing needs. ``flow/ambr_top/pre_final_report.tcl`` gives M8 and
M9 their resistance for the flow's own drop report, since the platform
gives them none.

The block is fed from flip-chip bumps on a 50 um grid per rail, VSS 25 um
east of VDD in each row. Each bump is a 16 um pad over two or three M9
straps of its rail, and sign-off's IR analysis takes three feed points 6 um
apart along each strap under a pad: 54 VDD and 48 VSS bumps on the
455.76 x 302.4 um die of release 1.1, and 40 VDD and 35 VSS bumps on the
405.648 x 270.0 um die of release 2.0. ``scripts/bump_sources.py`` writes these points from
the routed DEF into ``signoff/ambr_top.toml``. The first mesh, 1.6 um straps
every 12.5 um, left 4.34% of drop on VDD and 5.53% on VSS at sign-off, with
the slices drawing 62.9 mW each by their own workload. In release 1.0 the
present mesh leaves 2.24% (15.69 mV) on VDD and 2.16% (15.12 mV) on VSS at
the top, over the top's 2% share, and 2.81% on VDD and 2.74% on VSS with
the slice's own drop added by ``scripts/measure_ir.py`` (run record
Release 2).

The slice's current leaves its M6 supply pins only where an M7 strap of the
same net crosses them, and sign-off's analysis draws each pin's current at
the pin's middle. With one strap of a net every 10.8 um, that current ran up
to 6 um along the 0.288 um M6 pin (1.32 ohm/um) and through six V6 cuts, and
these took most of the top's 15.69 mV at ``u_slice2``: setting the
resistance of M8, M9 or M7 to zero in that analysis took off 3.1, 1.96 and
1.2 mV. The partners halve the run along M6. A partner keeps 0.072 um
from the pass-through wires, the deck's spacing, and 0.16 um from its strap,
since the grid generator drops a narrower gap; the floorplan generator
writes their places into ``m7_partners.tcl``, and the pins stay where they
were. With the partners the top's own drop is 11.9 mV (1.70%) on VDD and
11.3 mV (1.61%) on VSS, within its 2% share (sign-off's ir check on the
routed top, run record Top grid 1). Release 1.1 has the same: 11.90 mV
(1.70%) at ``u_slice7`` on VDD and 11.29 mV (1.61%) at ``u_slice5`` on VSS,
2.27% and 2.19% with the slice's own drop added (run record Release 3).

A slice draws about 50 mW: 28 mW for its seven SRAMs at the requirements'
4 mW each, and about 22 mW for 13,600 um2 of logic at 1.6 W/mm2. At 0.7 V
that is 71 mA per slice and about 0.6 A for the block, 3.5 W/mm2 over the
die. Each rail's bump on the 50 um grid then feeds 12 mA. These figures are
estimates. Sign-off's power check in release 1.0 measured 62.9 mW for a
slice under the bench's workload, 55.6 mW of it in the SRAMs' models, and
11.5 mW for the top's own cells: 514.9 mW in all, 0.74 A at 0.7 V and 13.6
mA a VDD bump (run record Release 2). Release 1.1 measured 514.6 mW in all
(run record Release 3).

Grids of release 2.0
~~~~~~~~~~~~~~~~~~~~

The smaller outline keeps both grids' pitches and widths, and the shares
are derived again from the currents. A slice draws what it drew before,
63.0 mW, 55.6 mW of it in the SRAMs' models (the wheel's rows that went
were behind clock gates that open only on a tick or an insertion), and the
block 515.1 mW (sign-off's
power check, run record Release 2.0 pass 1). The same current now crosses
less of each grid:

- The slice's own drop runs from its cells through M1 and M2 rails, the
  M5 and M6 straps every 4.32 um, to its M6 pins. The straps are as dense
  as before and the paths no longer, but the current per area is 28% higher
  (63 mW on 12,048 um2 against 15,380 um2), so its drop rises by at most
  that: from 4.03 to at most 5.2 mV, within its 7 mV share.
- The top's drop at a slice is mostly the run of the slice's current along
  its M6 pins to the nearest M7 strap of their net (design review, case
  T-1). With a strap or partner of each net every 5.4 um, a 93.744 um slice
  meets 17.4 of them a net against 19.7 on 106.272 um, so each carries 13%
  more current and that part of the drop rises by 13%.
- Above M7, the 0.736 A of the block reaches the die through 40 VDD and 35
  VSS bumps on 109,525 um2 in place of 54 and 48 on 137,822 um2, 35% more
  current a bump, over M8 and M9 meshes of the same pitch.

On release 1.1's 11.90 mV, of which about 9 mV were the M6 pins and their
V6 cuts, that gives 13.5 to 14 mV at the top, at its 2% share of 14 mV,
and 18 to 19 mV with the slice's own drop added, within 3% (21 mV). The
grids therefore stay as they are, and the measured drops decide. The first
pass (run record Release 2.0 pass 1) and the release run of release 2.0
(run record Release 4) measured the same:

=============== ========================= ========================= =========
Rail            Top's own (share 2%)      Slice's own (share 1%)    Added
=============== ========================= ========================= =========
VDD             13.85 mV, 1.98%           4.04 mV, 0.58%            2.56%
                                                                    (``u_slice3``)
VSS             12.84 mV, 1.83%           4.59 mV, 0.66%            2.49%
                                                                    (``u_slice0``)
=============== ========================= ========================= =========

The release run of release 2.1 (run record Release 5), on the same grids and
outlines with the slice laid out again, measured 13.87 mV (1.98%) and
12.85 mV (1.84%) at the top, the same slice drops, and the same sums.

Every share holds, but the top's VDD drop is 0.15 mV inside its share. A
second partner strap of each net in the pass-through gaps, which halves the
run along the M6 pins again, is the next step if the top's current grows.

Scan
----

Every flop of the netlist becomes the scan flop of its drive strength after
the floorplan (``flow/hooks/scan_swap.tcl``): ``DFFHQNx<n>`` becomes
``SDFHx<n>``, its SE pin on ``scan_en``. A flop without a scan twin stops the
flow. After global placement ``flow/hooks/scan_stitch.tcl`` orders the scan
flops in columns 10 um wide, up one column and down the next, and cuts the
order into one group per chain. Within that order, the flops of one clock
net stay together: a link from a free branch of the tree to a gated one, or
between two gated ones, meets the clock gate's delay as skew and needs hold
buffers, while a link inside one net does not. On a trial slice netlist of
11,393 flops this cut the hold buffers after the tree from 10,255 to 3,431,
and a hold margin of 8 ps in place of 15 ps cut them to 579. ASAP7's scan
flops have only QN, so each link inverts.

================ ======= ===================================================================
Level            Chains  Order
================ ======= ===================================================================
slice            4       ``scan_in[k]``, the flop nearest it, group ``k``, the flop nearest
                         ``scan_out[k]``, ``scan_out[k]``
top              16      ``scan_in[k]``, the flop nearest it, half a group, slice ``k / 2``'s
                         chains ``2 (k mod 2)`` and ``2 (k mod 2) + 1`` as the RTL joins
                         them, the other half, the flop nearest ``scan_out[k]``
================ ======= ===================================================================

A top chain takes the group nearest its slice. Its flops on both sides of
the slice keep every path that crosses the die between two flops, so no
functional-mode port path runs through a slice.

Checks
------

The flow stops after detailed placement (``flow/hooks/place_checks.tcl``) on
an unconstrained endpoint, on a name in the SDC that matches nothing when the
flow first reads it, on a macro that is not fixed, leaves the core or
overlaps another, on a supply pin without a net, and on a supply net whose
grid is not one connected whole. A trial run with one ``set_input_delay`` on
a port that does not exist stopped there.

``scripts/check_floorplan.py`` reads the placed DEF, the LEFs, the flow's
settings and the generator's record, and fails on any of these:

================== ============================================================================
Check              Pass when
================== ============================================================================
utilization        slice: 52.5 to 55.5% at the start, at most 70% placed; top: its own cells
                   at most 70% of the area beside the slices
keepouts           no standard cell within a macro's halo
pin_edges          slice: every signal pin on the south edge; top: each port on its edge,
                   ``pb_in[i]`` and ``pb_out[i]`` on M7 at one x
macro_orientation  each SRAM's pins face the middle of the slice; north slices R0, south MX
scan_chains        each chain runs from ``scan_in[k]`` to ``scan_out[k]``, through buffers
                   and slices, and every scan flop is on one; no plain flop is left
routing_layers     M2 to M6 in the slice, M2 to M7 at the top; slice supply pins on M6 only
================== ============================================================================

Building
--------

You place the slice with ``make place-slice`` and the top with ``make
place-top``, which first writes the slice's views (``flow/write_views.tcl``)
from the slice behind its clock tree: placed alone, the slice's clock pin
would carry the load of every register. Each corner's view is written in a
session of its own, from the slice's SDC without its ``set_driving_cell``
lines, which the model would count into every arc. Each
leaves the database, a DEF, a picture (``build/pnr/<level>/<level>_place.png``)
and the worst setup paths at SS by unit (``timing_3_place.txt``) in
``build/pnr/<level>/``, and runs the check. ``make cts-slice`` and ``make
route-slice`` carry the slice on.

``make cts-top``, ``make route-top`` and ``make finish-top`` carry the top
on, each from the database of the stage before. After the tree,
``flow/ambr_top/clock_balance.tcl`` brings the clocks to the architecture's
rule (section Interfaces). It takes each slice's insertion delay from the
``max_clock_tree_path`` of the slice's slow view. Where the slices' registers
come late against the top's mean, it adds a buffer to every branch of clk's
tree that leaves the paths to the slices; then it delays axi_clk's tree at
its port by buffers until its registers' mean meets clk's. It reports each
slice and the spread of the top's registers. ``finish-top`` merges the slice's GDS
(``build/pnr/ambr_slice/views/ambr_slice.gds``) into the top's.

``make budget-top`` is the top's last stage: the budget repair on the
routed top (run record Top budget repair 1). Setup repair sees only the
whole path's slack, which a slice port path can meet while the top's part
runs over its 65% (Liger-AMBR architecture, section Interfaces). The stage gives
each slice pin the top's part as a constraint of its own
(``flow/ambr_top/budget.tcl``), counted from the top's mean clock arrival,
and repairs at SS, then hold at FF, each corner in a session of its own. It
resizes cells in place, routes again only the nets whose pins changed, and
writes the flow variant ``budget`` (``results/asap7/ambr_top/budget``),
which sign-off, the ECO top and the measurements read.
