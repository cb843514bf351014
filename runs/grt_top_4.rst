Top global route 4
==================

``make place-top``, ``cts-top`` and ``grt-top`` on the netlist and flow of
run record Top route 3, with four threads, which repeat that run's global
route exactly (same database). The flow with both changes below, rerun
from the floorplan, gives the same global-route database as the trial of
both. Detailed routing and sign-off were not run on the new layout.

The two changes stand on branch ``top-overflow`` (commit c2fb91b) and are
not in this history: the layout that they lead to has not been routed or
signed off, its hold padding at global route is not explained, and its
static drop is not measured. The signed-off top stays Top route 3 with its
budget repair (run records Top budget repair 1, Top sign-off 3).

Cause
-----

Top route 3 started detailed routing with 56 tracks of global-route
overflow: M2 24, M4 28, M6 2, M3 and M5 1 each. Of these, 49 lie in the two
gcells at x = 182.4 to 183.5 um, where every spine row on M2, M4 and M6 is
full. The nets that cross each gcell edge of the spine, counted from the
route guides, show a plateau over column 1's ``cfg_rsp_`` pins:

=========== ===== ===== ===== =====
x, um       M2    M4    M6    nets
=========== ===== ===== ===== =====
176.1       94    120   83    297
182.97      138   174   150   462
190.4       95    152   113   360
240.5       111   120   81    312
=========== ===== ===== ===== =====

At x = 183 um, 370 of the 462 nets have a pin within 10 um. They come from
two groups that the floorplan puts on the same x: the answer register of
column 1 with its AND-OR logic and the 66 ``cfg_rsp_`` pins of slices 1 and
5, and the west end of column 1's merge fence (178.1 to 229.8 um), which
the fence fills at 60 to 70% cell area. The answer register's outputs run
west to the west strip, while the merge logic's run east, so neither needs
the other's x.

The power grid takes the rest. Each M5 strap of the top joins the M2 rails
of its net through a V2-V3-V4 stack, and each stack's M4 pad blocks one M4
track. The pair at x = 183.0 to 183.3 um has 41 stacks across the spine, so
the gcells beside it lose 41 of the spine's 247 M4 tracks. A pair stands
every 4.32 um, so every plateau of demand wider than 4.32 um meets one.
As a check, the stacks taken out of the spine on a copy of the database
left 8 tracks (7 at x 180 to 190 um), and the tree's double-spaced rule taken
off the clock nets left 45. The clock trunks cross x = 183 um on 4 nets, the
pass-through bits run on M7 and take no spine track.

Fix
---

* ``floorplan/top_floorplan.py``: each answer register is anchored west of
  its slices' ``cfg_rsp_`` pins, as wide as the pins' x range (12.6 um), not
  over them. The fence keeps its place.
* ``flow/ambr_top/pdn.tcl``: the top's M5 straps every 8.64 um rather than
  4.32 um, which halves the stacks. The top's cells draw 12.5 mW (Top
  sign-off 1): 17.9 mA over about 42,000 um of rows, 0.43 uA/um. A rail of
  46 ohm/um (M2, ``setRC.tcl``) fed at both ends every 8.64 um drops
  i r L^2 / 8 = 0.7 mV at four times that current density, against 0.2 mV
  every 4.32 um. This is an estimate: the static drop has not been measured
  on this grid.

Result
------

Overflow is counted in tracks on gcells, by the gcell's x, from the
congestion reports: at the first global route and after the repair on the
global routes (the routes that detailed routing would start from). Slack
is estimated on the global routes of ``5_1_grt.odb`` by corner.

============================ ================== ================== ==================
Figure                       Top route 3        Answer west        Answer west and
                                                                   M5 every 8.64 um
============================ ================== ================== ==================
overflow, first route        56                 3                  1
by layer                     M2 24, M3 1, M4    M4 1, M5 1, M6 1   M5 1
                             28, M5 1, M6 2
by region, x um              180-190: 49,       320-330: 2,        60-70: 1
                             320-330: 4,        60-70: 1
                             200-210: 2,
                             60-70: 1
overflow after the repair    56                 3                  1
nets at x = 183.0 um         462                not counted        395
setup slack SS, clk          +89.8 ps           +109.2 ps          +97.1 ps
setup slack SS, axi_clk      +143.7 ps          +133.4 ps          +95.5 ps
setup slack FF               +247.7 ps          +262.8 ps          +268.3 ps
hold slack SS                -17.3 ps           +1.7 ps            +13.8 ps
hold slack FF                -45.3 ps           -7.7 ps            -0.7 ps
hold total negative slack    -26,058 ps         -259 ps            -1.7 ps
============================ ================== ================== ==================

Hold is not meant to be repaired on global routes (run record Top route
3), yet the setup repair there inserted hold buffers in both runs: 145 in
Top route 3 and 912 with both changes (752 on one call). The better hold
figures come from those buffers, not from the layout, and they are the
padding that Top route 3 set out to avoid; why the repair pads so much more
here was not traced. The worst setup slack of either clock (+95.5
ps) is above the baseline's (+89.8 ps). The flow's own report reads
+95.9 and -0.7 ps against +95.4 and -49.5 ps.

The track that is left is a vertical one at x = 67.8 to 68.4 um, y = 144.8
to 145.4 um: ``clknet_leaf_0_clk`` into the ``clk`` pin of ``u_slice4``.
That gcell lies 0.48 of its 0.57 um inside the slice, and the top's M7
strap at 68.04 um leaves 2 vertical tracks beside it, which the clock net's
double spacing exceeds by one. Top route 3 has the same track, and its
detailed routing left no marker there. The tree's rule taken off the 4
clock nets into slice pins, after the repairs at the tree, removed it but
moved the routes elsewhere: 2 tracks at the first route (x 200 to 230 um)
and 5 after the repair, so that change is not kept.

The M5 strap pitch alone, without the anchor change, left 27 tracks, 26 of
them at x 180 to 190 um: the plateau of demand stays and still meets the
stack pair at 183.0 um.

Open and unchecked
------------------

* Overflow is 1 track, not zero.
* Detailed routing, the repairs after it and every sign-off check were not
  run on this layout. The static drop of the new grid is an estimate.
* The placement and the tree are new (773 hold buffers at the tree against
  772), so the clock balance and the hold padding after routing of Top
  route 3 no longer apply as measured there.
* 912 hold buffers inserted by the setup repair on the global routes,
  against 145, are not explained.
