Top placement 2
===============

``make place-top`` at commit 52a500b on the netlist of ``make synth-top``
(13,248 cells, 4,284 flops of the top's own), read against the slice's views
from its routed stage. Four threads. The slices are their abstracts, so every
figure that crosses a slice is an estimate. Slacks are at SS on estimated
wires with ideal clocks, before any timing repair.

Cause and fix
-------------

Placement 1 left 5,111 tracks of global-route overflow in the spine. On this
session's synthesis and the slice's routed views the same floorplan placed
with 4,595 tracks of overflow (M2 1,239, M4 1,975, M6 1,381), all of it in
the spine. ``scripts/measure_channels.py`` counts 677 horizontal tracks a cut
of the spine there (M2 266, M4 247, M6 164 under two strap pairs) and up to
477 nets crossing one cut, 318 of them longer than 50 um. The router's
platform reserve of 25% on every layer left about 508 tracks for them.

The fixes, all in ``flow/ambr_top/`` and ``floorplan/top_floorplan.py``:

* M4 and M6, which carry the spine's long wires, keep 10% of their tracks
  back, M2 20% (``fastroute.tcl``). On the old placement this alone gave 132
  tracks of overflow.
* The top grid's M6 straps come every 8.64 um, one pair in the spine instead
  of two (176 M6 tracks a cut).
* Each column's egress register, configuration answer register and tick and
  reset stages are anchored in front of the slice pins that they serve during
  global placement; the east merge and east buffers are fenced into the east
  strip. Both are released before legalization.
* The pass-through stages stack in 5-row bands at the spine's edges, each
  bit with a port buffer at each end.
* A placement density of 0.50 in place of 0.60.

Trials that failed, with the reason:

* Fences over each column's part of the spine took that area from every
  other cell, so the pass-through stages and all repeaters shared the 10 band
  rows; on a stand-in abstract of the slice this overflowed by 130,800
  tracks, and the column fences had also caught each column's east buffer.
* Anchored flops 28 sites apart in a dense block made a hotspot at the
  answer register of column 2 (406 tracks); spreading them over the x range
  of their pins, one flop every other row, left 37.

============================== ============== ============
Figure                         Old floorplan  Placement 2
============================== ============== ============
global route overflow          4,595          82
spine tracks a cut             677            689
nets crossing the worst cut    477            479
worst setup slack, SS          -53.7 ps       -107.8 ps
============================== ============== ============

The old floorplan is that of placement 1 (commit ca00fe4), placed again on
this synthesis and the same views. The overflow is that of a trial global
route of each placed database, with the layer reserves of its floorplan.
The worst setup path of the old floorplan is the 32-bit ACCEPTED counter,
which synthesis left as a ripple chain. That of placement 2 is the east
merge: column 0's register, anchored at its pins, drives 355 um of wire to
the east strip where the architecture puts the merge, while the old
floorplan let the merge drift to the middle of the die. Repair after the
tree closes both (runs/route_top_1.rst).

Result
------

============================== ====================================================
Figure                         Value
============================== ====================================================
die                            455.760 x 302.400 um (1.51:1)
own cells                      20.2% of the area beside the slices
global placement overflow      0.0997
stage time, 4 threads          38 to 40 s, floorplan and placement with picture,
                               timing report and floorplan check
worst setup slack, SS          -107.8 ps, ``u_egress`` to ``u_egress``
worst hold slack               +11.8 ps, before the clock tree
============================== ====================================================

``scripts/timing_units.py``::

  u_egress                     u_egress                        133    -107.8
  port                         u_egress                          2     -51.4
  u_released                   u_released                        6      77.1

Every item of the floorplan check passed; the 16 chains hold 267 or 268
flops and two slice chains each. The anchors released 344 flops and the
fence 2,179 cells.

Not checked here
----------------

The anchors are found by name patterns of the synthesized netlist; a rename
in the RTL would leave a group empty, which stops the flow.
