Slice placement 1
=================

The first placement of the slice netlist: ``make place-slice`` on the
netlist that ``make synth-slice`` wrote from the RTL of commit 2456725 (32
wheel slots, 32,327 cells, 7,565 flops). The run took 50 s on 8 threads. All
slacks are at SS on estimated wires with ideal clocks, and the SRAMs have a
typical view only, so the figures are estimates.

Result
------

============================== ====================================================
Figure                         Value
============================== ====================================================
outline                        106.272 x 144.720 um, core 104.112 x 142.560 um
utilization                    53.9% at the start, 55.4% placed (taps included)
placed instances               35,760, of which 1,802 taps and end caps and 7 SRAMs
design area                    8,223 um2 (2,889 um2 SRAMs)
global placement overflow      0.0999
worst setup slack, SS          +52.8 ps (goal: no worse than -55 ps)
total negative slack           0 ps
worst hold slack               -10.9 ps, before the clock tree and hold repair
============================== ====================================================

The worst path runs from the bearer queue's working-set copy to the bearer
SRAM's address::

  Startpoint: u_bqm.g_member[3].copy_q[24]$_DFF_P_
  Endpoint: u_bqm.g_bank[1].u_ram.u_ram
     48.7    9.1  975.2 v u_bqm.g_bank[1].u_ram.u_ram/addr_in[0] (fakeram_256x64)
                      -50.0 1028.0   library setup time
                              52.8   slack (MET)

``scripts/timing_units.py`` on the 300 worst endpoints::

  from                         to                            paths  worst ps
  u_bqm                        u_bqm                           159      52.8
  u_bqm                        u_dstore                         69      67.6
  u_bqm                        u_bucket                         52      80.8
  u_drr                        u_bucket                          9      89.6
  u_wheel                      u_wheel                           7      93.0

The floorplan check passed every item::

  utilization            pass  start 53.9% (limits 52.5 to 55.5), placed 55.4% (at most 70), die 106.3 x 144.7 um
  keepouts               pass  0 cells inside a macro's halo of 1.08 x 0.54 um
  pin_edges              pass  185 signal pins on the spine edge (south)
  macro_orientation      pass  7 macros, pins face the logic
  scan_chains            pass  4 chains of 1891/1891/1891/1892 flops; 0 scan flops off the chains, 0 plain flops
  routing_layers         pass  signal routing M2 to M6 (want M2 to M6), supply pins on M6

The picture is ``doc/images/slice_place.png``: the SRAMs in red, the wheel
across the north half, the low-density region beside the session SRAM.

What the trials decided
-----------------------

Four settings were fixed on trial syntheses of the same RTL before this run.

The platform bars scan flops from repair, and the flow swaps every flop for
one, so no flop could be sized. The flow now gives the list of barred cells
on the command line with the scan flops free. The trial slice of 32 slots
went from -40.4 ps to +44.0 ps placed; 137 scan flops were sized up.

The stock scan order linked flops of different clock gates, and each such
link met the gate's delay as hold skew. Keeping each clock net's flops
together, and repairing hold to 8 ps instead of 15 ps, took the hold buffers
after the tree of a 64-slot trial from 10,255 to 579.

A trial route left 1,546 markers at the regfile pins: where no M5 track runs
along a macro's pin edge, the router reaches each M4 pin from inside the
macro, 0.024 um from its supply stripes. With each pin edge on an M5 track
and a 6.48 um channel without rows between the regfile columns, the 32-slot
trial routed with no marker.

A 24 um region at 45% beside the session SRAM pushed the refill logic out of
it; 36 um at 55% keeps 1,513 of the bucket's 1,908 cells and all 20 refill
registers inside.

================================== ============ ============
Trial figure                       Before       After
================================== ============ ============
placed worst slack, 32 slots       -40.4 ps     +44.0 ps
hold buffers after the tree        10,255       579
route markers at the SRAM pins     1,546        0
refill registers in the region     0 of 20      20 of 20
================================== ============ ============

The check fails on a bad input
------------------------------

A copy of an earlier placed DEF with one regfile turned FN and one SI link
removed failed two items, and the script exited with 1::

  macro_orientation      FAIL  7 macros: g_desc\[1\].u_desc FN (pins east, want west)
  scan_chains            FAIL  4 chains of 1721/1721/851/1722 flops; 870 scan flops off the chains, 0 plain flops: chain 2: 0 successors after 851 flops

An empty DEF failed ``inputs``. The flow's own placement check stopped a
trial run whose SDC named a port that does not exist.

Not checked here
----------------

Hold after the tree, the fast corner, routing, IR drop and sign-off's own
checks were not part of this run. The slack rests on estimated wires and on
the SRAMs' typical view.
