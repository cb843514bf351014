Top placement 3
===============

``make synth-top``, ``place-top``, ``cts-top`` and ``grt-top`` on a change of
the top's RTL that registers every slice port at its column, with the flow
of run record Top route 3. The change passed both benches and the top's
function checks, but its layout did not route, so neither the change nor its
floorplan is in this history yet: the port budget stays open on the layout
of Top route 3. Five threads. Figures at global route are the
flow's own, on estimated wires, before hold repair on routed wires.

Synthesis gives 13,692 cells and 5,319 flops of the top's own, against
13,240 and 4,284 before: per column, a copy of the distribution register
(50 flops), of the request register (45) and release registers for both
slices (94), and egress FIFOs five entries deep in place of four.

Cause and fix
-------------

The new registers are anchored at their column's slice pins, as the merge
and answer registers were (``floorplan/top_floorplan.py``): distribution at
the ``in_`` pins, request at ``cfg_req_``, release at ``out_``. The release
registers of the south slice, the merge register and the release registers
of the north slice share the ``out_`` pins' x range, so they take the
spine's rows from south to north in that order.

So anchored, global routing ended with 2,925 tracks of overflow (M2 1,754,
M4 887, M6 279), against 130 for the old netlist on the same flow, and
stopped short of a route::

  [WARNING GRT-1285] 547 nets must cross the edge of the area from (0.0, 0.0)
  to (91.8, 302.4) um, but at these settings the router counts 538 tracks
  across it, so the route can't finish.

Of the 537 nets that cross x = 92 um in the placement, 151 join only egress
cells and 42 a release register and egress cells: each column's slice FIFOs
had spread along the spine, up to 80 um west of their column, so their
46-bit buses crossed its cuts. 81 join pass-through flops, which only the
scan chains link along the spine, and 132 join only repair buffers.

Each column's merge, slice FIFOs and release registers are now fenced,
during global placement only, into the spine between the slice's
``cfg_rsp_`` pins and its east edge (52 um of the column's 110 um). That
took the overflow to 1,926 tracks. Trials that failed:

================================================ ================ ==========
Placement                                        Overflow, tracks Layers
                                                                  M2/M4/M6
================================================ ================ ==========
anchors at the pins, no fence                    2,925            1,754/887/279
release and merge anchors reaching the slice's   3,477            1,586/1,096/800
east edge, no fence
fence from the ``cfg_rsp_`` pins (kept)          1,926            1,006/619/299
fence from the ``cfg_req_`` pins (71 um)         4,910            2,214/1,662/1,057
fence from the ``out_`` pins (37 um)             4,897            2,134/1,760/1,146
================================================ ================ ==========

The wider fence pushed the column's other logic out of its span; the
narrower one packed the FIFOs past what the gcells' M2 can serve. With the
kept fence and layer reserves of 0.10 on M2 and 0.05 on M4 and M6 in place
of 0.20, 0.10 and 0.10 (``fastroute.tcl``, read at the floorplan), the
overflow fell to 615 tracks (M2 253, M4 191, M6 162), with setup at -155.9
ps at global route. Those reserves are not kept: they leave detailed
routing 5% of M4 and M6, and no layout with them has been routed. A
placement density of 0.60 in place of 0.50 left 1,959 tracks.

On the old netlist the kept fence took the overflow from 165 to 56 tracks
(run record Top route 3).

Result
------

=================================== ==================================================
Figure                              Value
=================================== ==================================================
placed cells of the top             17,885 (before the tree and repair)
global route overflow, tracks       1,926: 292 at x 90 to 120 um, 849 at 170 to 230,
                                    761 at 290 to 330 (column 0, 1 and 2 fences)
worst setup slack, global route     -51.1 ps at SS
worst hold slack, global route      -32.8 ps, not yet repaired on routed wires
hold buffers at the tree            1,248 (30 of them with scan_en free)
clk / axi_clk means at the tree     SS 431.9 / 434.0 ps, FF 261.5 / 259.0 ps
floorplan check                     pass, 16 chains of 332 or 333 flops
=================================== ==================================================

Open
----

The new netlist is not routed. Detailed routing was not started on the
kept placement; one started on the unfenced placement, with 2,925 tracks of
overflow, was stopped. The spine's 689 horizontal tracks a cut carry the
distribution, request and answer buses and each column's egress east, and
the column's own FIFO logic has to fit beside them. Fences alone did not
reach zero; what is left to try is the lower layer reserves above, checked
in detailed routing, an order of the scan chains that keeps each chain in
one column, and a fence per FIFO rather than per column.
Setup at global route misses by 51.1 ps, on the same east merge paths as
run record Top placement 2.
