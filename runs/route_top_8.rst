Top route 8: the spine's cuts on the new die
============================================

The die of release 2.0 is 405.648 x 270.0 um, two rows of four slices of
93.744 x 128.52 um (run record Synthesis 2). ``make layout-top`` at the
top's pinned five threads, on the slice of the release 2.0 RTL freeze
(commit 3538759), routed with no marker and met timing, but its global
routes overflowed: 18 tracks at the first route and 21 at the start of
detailed routing, against none in release 1.1 (run record Top route 7).
This record finds the cause and the fix, adopted as commit 40aa3f6.

Cause
-----

Every overflowing edge of the first build sat in one column of gcells at
x 165.59 um, across the spine's height from y 128.8 to 140.2 um, with a
capacity of 11 to 27 tracks and one or two tracks more in use. That column
holds an M5 strap pair of the top's grid (x 165.78 um), whose V2-V4 stacks
join the M2 rails in every row and take M4 and M2 tracks there. After the
repair on global routes two more edges overflowed at x 96.62 um, again
within 0.05 um of a pair, and two in column 2's egress block at x 283.6
and 286.4 um.

The nets that cross the spine, counted from the routed DEF with the
channel script's spans (pins' x range), peak where the columns' merge
logic is dense:

========= ===== ============================================= ============
Cut (um)  Nets  Of which ``u_egress.gen_column[c]`` internal  M5 pair at
========= ===== ============================================= ============
162.0     384   43 (column 1)
165.6     422   85 (column 1)                                 165.78
169.0     395   68 (column 1)
175.0     416   84 (column 1)
283.0     433   73 (column 2)
286.7     438   74 (column 2)                                 286.74
========= ===== ============================================= ============

The spine's worst cut is 428 nets against release 1.1's 430 (``make
measure-channels``), so the die's smaller width did not add demand. The
slices' pins are 0.345 um apart on the narrower edge (0.39 um in release
1.1), and the columns' merge logic peaks over about 10 um. Where a peak
falls on a strap pair's column, the cut is full over the whole spine;
elsewhere the same demand fits.

Builds
------

Each build was judged at global route, from the same synthesis and slice
views. The figures are the router's overflow at its first route and at the
start of detailed routing (after the repair on global routes and the second
whole route).

============================================= ======= =============== ==========================
Build                                         Threads First / start   Tightest area, first route
============================================= ======= =============== ==========================
freeze, grid as in release 1.1                5       18 / 21         x 282.7, y 135.7 um, 115%
slice pins over 77% of the edge in place of   5       17 / 15         x 282.7, y 135.7 um, 115%
68% (release 1.1's pin pitch), built on a
slice of the commit before the freeze
placement density 0.45 in place of 0.50       4       6 / 7           x 283.9, y 135.7 um, 115%
M5 pairs half a pitch east (offset 5.40 um)   4 and 5 3 / 4           x 192.7, y 133.4 um, 115%
both of the last two                          5       19 / 22         x 263.3, y 135.7 um, 115%
============================================= ======= =============== ==========================

The M5 pairs half a pitch east stand at x 161.46 and 170.10 um around column
1's peak and at 282.42 and 291.06 um beside column 2's. That build repeats
exactly at four and at five threads. The lower density with the same shift
is worse, so the shift alone was adopted. The wider pin span would have
changed the slice, and it did not help.

Result
------

The adopted build (commit 40aa3f6) overflows 3 tracks at the first route,
10 after the repair on global routes and 4 at the start of detailed
routing, each 1 track over at an M5 pair (x 187.25 um, column 1's east
part, and x 264.76 um, column 2). Detailed routing ends with no marker.

====================================== ============== ==============
Figure (layout logs, final report)     Freeze grid    Adopted
====================================== ============== ==============
overflow, first route / DR start       18 / 21        3 / 4
setup at SS                            +137.7 ps      +139.2 ps
hold at SS / FF                        +18.2 / +3.2   +14.6 / +3.1 ps
detailed route markers                 0              0
====================================== ============== ==============

Open
----

The overflow is not zero. Its cause is structural: each M5 pair's stacks
take tracks across the spine's height, and the columns' merge logic peaks
within 10 um while the pairs stand 8.64 um apart. Feeding the spine's rails
from straps on M3, which reach M5 only where the spine's M6 pair runs, would
leave the M4 tracks free; it was not tried, since it changes the top's
supply path and its drop.
