Top route 9: three more attempts at the spine's overflow
=========================================================

Run record Top route 8 left the top's global routes 3 tracks over at the
first route and 4 at the start of detailed routing, each 1 track over at an
M5 strap pair of the spine (x 187.25 um in column 1, x 264.76 um in column
2). This record gives three further attempts, each judged at global route
(``make place-top cts-top grt-top`` at the top's five threads) on the slice
views and top netlist of the release 2.0 freeze and the grid of commit
40aa3f6. None was adopted; the overflow stays open.

What fills the cut
------------------

At a gcell column of the spine without a strap pair, a horizontal gcell
edge holds 25 to 28 tracks after the layer adjustments; at a pair's column
it holds 21 to 22. The pair's V2-V4 stacks put an M2 and an M4 pad on every
rail they cross, and the router's congestion report counts those tracks
out of the whole 0.57 um gcell. Across the spine's 21 gcell rows that is about 450 tracks
at a pair against about 580 elsewhere, while 420 to 440 nets cross the cut
in columns 1 and 2 (run record Top route 8) and the columns' merge logic
adds its own wiring there. The spine's cells are also where the top's own
drop is worst (sign-off's ``ir`` of the first pass: ``clkbuf_leaf_58_clk``
at x 364.2, y 139.1 um), so the grid's pairs cannot be spread further
apart without raising a drop that stands at 1.98% of a 2% share.

Attempts
--------

================================================= =============== ==================================================
Attempt                                           First / start   Where the overflow went
================================================= =============== ==================================================
adopted grid (commit 40aa3f6), for reference      3 / 4           M5 pairs at x 187.25 and 264.76 um
1. soft placement blockage over each M5 pair of   6 / 3           off the pairs: column 2's out_data pin rows,
   the spine, one row wide each side (47 pairs,                   x 285.0 to 287.3 um at both edges of the spine
   0.852 um each), so that no cell pin stands in
   the gcells of the stacks
2. column fences widened west to the slices'      223 / 315       column 1's west part, x 145.9 um, among the
   in_credit pins (64 um in place of 46 um), to                   ingress and configuration wires
   spread the merge logic at lower density
3. clock trunks (clock nets that reach no         19 / 19         columns 1 and 2, x 164.2 and 283.9 um
   register) on M6 and M7 in place of M4 to M7,
   to free M4 tracks across the cut
================================================= =============== ==================================================

Attempt 1 shows the cause: with no cell under the pairs, the pairs' gcells
no longer overflow, but the fence loses a tenth of its area, the merge
logic packs tighter between the pairs, and column 2's pin rows overflow
instead; the first route is worse. Attempt 2 brings the columns' logic
over the slices' ingress pins, where the ingress and configuration buses
already cross. Attempt 3 makes the clock trunks' stacks to M6 take M4 and
M5 tracks at every trunk buffer.

Open
----

The adopted grid's 3 / 4 tracks stand; its detailed routing ends with no
marker (run record Release 2.0 pass 1). A fix needs either more
horizontal capacity in the spine (a taller spine moves the slices; a
grid whose pairs reach the rails with fewer stacks raises the spine's
drop) or less demand across columns 1 and 2, and each of those changes the
floorplan or the drop shares that release 2.0 keeps.
