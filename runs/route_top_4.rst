Top route 4
===========

``make route-top``, ``finish-top`` and ``budget-top`` with
``TOP_PNR_THREADS=3``, from the global route of run record Top global route
4 (floorplan and grid of commit c2fb91b, the budget repair stage of commit
524b2a5). Route-top runs the global route again first: at three threads it
gave the same database as the record's (same checksum of ``5_1_grt.odb``).
Sign-off: ``signoff run signoff/ambr_top.toml --only
slack,electrical,clocks,ir,routing,placement -j 3`` on the budget variant,
then ``make measure-flat measure-budget measure-clock measure-ir
measure-channels`` pointed at that run. The slice's views and its sign-off
run are those of Slice sign-off 4.

The baseline is the signed-off top: Top route 3 with Top budget repair 1.
Its slack, clock means, skew and IR figures come from that layout's whole
sign-off, Top sign-off 3 (SIGNOFF PASS), and its IR split by level from
``scripts/measure_ir.py`` on that run's ``ir`` folder. Its flat timing and
port budget come from Top budget repair 1, and its slice register offsets
from ``make measure-clock`` on Top sign-off 2 (the budget repair kept the
tree).

The floorplan and grid change stands on branch ``top-overflow`` (commits
c2fb91b and, with the budget repair merged, c57d70e) and is not in this
history. Adopting it asks for the layout at the top's pinned five threads
and a whole sign-off of it, which have not been run; the signed-off top
stays Top route 3 with Top budget repair 1.

Routing
-------

Detailed routing started with 1 track of global-route overflow, against
56. The track is the one that Top global route 4 names:
``clknet_leaf_0_clk`` into the ``clk`` pin of ``u_slice4``, vertical, at x =
67.8 to 68.4 um, y = 144.8 to 145.4 um (``congestion.rpt``: capacity 2,
usage 3). The detailed router closed it::

  [INFO DRT-0199]   Number of violations = 1683.      (first pass; Top route 3: 2,170)
  [INFO DRT-0199]   Number of violations = 0.         (sixth pass; Top route 3: tenth)

The routes after the hold repair (414 violations at first) and after the
budget repair's first round ended with no marker; the budget repair's later
rounds changed no cell. Sign-off's ``routing`` counts 0 router violations.
At x = 182.1 um, where the spine of Top route 3 carried its most nets (472),
371 nets cross now; the most on any cut are 448 at x = 322.1 um, on 689
tracks (``measure-channels`` on the routed DEF).

Run time at three threads: ``route-top`` 58 s (global route 13 s, detailed
routing 25 s, the repairs after it 15 s), ``finish-top`` 44 s,
``budget-top`` 59 s. Top route 3 took 31 s of detailed routing and 34 s of
repair at five threads.

Hold buffers
------------

Counted from the stage logs (``RSZ-0032``), by the step that inserted them:

====================================== =============== ===============
Step                                   Top route 3     Top route 4
====================================== =============== ===============
tree (``post_cts.tcl``)                772             773
tree, scan_en free                     0               19
setup repair on the global routes      145             912
after routing (33 ends missed; 5)      1,257           1,738
after routing, scan_en free            619             0
budget repair, hold at FF              0               0
all                                    2,793           3,442
====================================== =============== ===============

Run record Top route 3 gives 858 at the tree and 59 on the global routes;
its stage logs put the 86 buffers of the first call of the global-route
repair there, not at the tree, and the totals agree. After routing, the
hold repair found 33 ends under its 3 ps margin (0.5 ps at worst) and
inserted 1,738 buffers; Top route 3 found 5 and inserted 1,257. With the
enable free, hold read +7.8 ps and took no buffer, against 619.

Result
------

Sign-off's figures are by mode and corner, one corner a session;
flat timing and the budget are from the project's measurements on the
same extraction.

=================================== ========================== ==========================
Figure                              Top route 3 and            Top route 4 and its
                                    Top budget repair 1        budget repair
=================================== ========================== ==========================
overflow at detailed routing start  56 tracks                  1 track
detailed route markers              0                          0
hold buffers                        2,793                      3,442
cells resized by the budget repair  99                         40
budget repair, setup before         -93.8 ps                   -73.2 ps
placed cells                        22,017                     22,546
design area (flow)                  126,300 um2                126,348 um2
wire length                         406,712 um                 405,593 um
setup slack, func SS / FF           +141.7 / +302.9 ps         +117.0 / +288.2 ps
hold slack, func SS / FF            +22.9 / +3.4 ps            +21.4 / +7.9 ps
hold slack, shift SS / FF           +22.9 / +3.4 ps            +6.9 / +7.9 ps
clk / axi_clk mean, SS              416.7 / 415.3 ps           420.4 / 426.1 ps
clk / axi_clk mean, FF              258.1 / 249.2 ps           257.6 / 258.1 ps
clock skew, port skew               35.1 ps, 24.0 ps           24.9 ps, 15.8 ps
slice registers from top's mean, SS -13.0 to -1.5 ps           -27.1 to -7.8 ps
slice registers from top's mean, FF -13.4 to +7.6 ps           -19.2 to +5.4 ps
IR drop, top alone (sign-off)       15.7 mV, 2.24%             15.7 mV, 2.24%
IR drop, top's own cells VDD / VSS  6.60 / 8.02 mV             9.21 / 10.08 mV
IR drop, both levels added          2.81% (u_slice2 VDD)       2.81% (u_slice2 VDD)
flat setup, func SS                 +49.7 ps                   +49.7 ps
flat hold, func SS / FF             +22.9 / +3.4 ps            +21.4 / +7.9 ps
flat, shift SS / FF hold            +22.9 / +3.4 ps            +6.9 / +7.9 ps
slice port paths over budget, SS    0 of 1,448                 0 of 1,448
worst top side, inputs / outputs    705.6 / 696.6 ps           709.1 / 693.2 ps
worst slice side, SS                289.3 ps                   295.1 ps
spine, most nets on a cut           472 at x 182.1 um          448 at x 322.1 um
=================================== ========================== ==========================

Lines from the report::

  PASS  placement    4 of 4 items passed, 14 s
  PASS  electrical   13 of 13 items passed, 323 s
  PASS  slack        36 of 36 items passed, 324 s
  PASS  routing      6 of 6 items passed, 405 s
  PASS  ir           2 of 2 items passed, 761 s
  PASS  clocks       16 of 16 items passed, 1103 s
  figures: ... setup_slack_ns=0.11697 hold_slack_ns=0.006889
  SIGNOFF PARTIAL ambr_top (not signed off): 6 passed; not run: lock, design, ...

  budget_check: func_SS: 0 port paths over their share: pass
  budget_check: func_FF: 0 port paths over their share: pass
  measure_ir: 0 slice rails over 3.0%: pass
  measure_channels: spine crossed by at most 448 nets (at x 322.1 um; at most 107 long ones) on 689 tracks: pass
  flat_timing: func_SS: setup WNS 49.7 ps, TNS 0.0 ps
  flat_timing: shift_SS: hold WNS 6.9 ps, TNS 0.0 ps
  measure-flat: pass
  measure-clock: pass

Setup. The worst setup end is a port path, ``rst_n`` to
``u_egress.u_skid.valid_q`` (+117.0 ps at SS), whose first two cells are
hold buffers of the tree's repair (49.6 ps). In Top sign-off 3 the worst
end was inside the top, ``column_valid_q`` of column 0 to the egress skid
buffer, +141.7 ps.

Budget. The worst top sides are ``cfg_req_addr[8]`` of slices 3 and 7
(709.1 and 708.9 ps against 722.1 ps), the same pins as in Top budget
repair 1 (705.6 and 704.9 ps); the worst output is ``in_credit`` of slice
3 (693.2 ps).

Hold. The worst end is ``scan_en`` to ``u_pbw_pipe.first_q[6]`` in the
shift mode at SS, +6.9 ps; in Top sign-off 3 it was ``pb_in[111]`` to
its first stage, +3.4 ps at FF.

Clocks. At FF, axi_clk now arrives 0.4 ps after clk (8.8 ps before in Top
sign-off 3); at SS it arrives 5.8 ps after clk (1.4 ps before). The slices'
clock pins arrive up to 12.1 ps earlier at SS, so their registers lie up
to 27.1 ps before the top's mean, against the 55.6 ps that DR-10 allows.

IR drop. Top global route 4 estimated that the M5 straps every 8.64 um
would raise a rail's drop from 0.2 to 0.7 mV. Sign-off's static run gives
the top's own cells 9.21 mV on VDD and 10.08 mV on VSS, against 6.60 and
8.02 mV on the 4.32 um grid: 2.61 and 2.06 mV more, four to five times the
estimate. The flow's own analysis at SS reads 9.39 mV against 6.01 mV. The
worst drop of the top, and of both levels added, stays at the slices'
pins (15.7 mV top, 2.81% with the slice's 4.01 mV), which the M5 pitch does
not feed. So the figures against both limits stay as they were: the top's
worst, 2.24%, stays over the top's 2% share, and both levels added stay at
2.81% against 3%. The top's own cells reach at most 1.44% (VSS).

Judgement
---------

The change does what it was made for: detailed routing starts from 1 track
of overflow in place of 56, reaches no violation in 6 passes in place of
10, and leaves no marker. Every check that was run passes, and the port budget passes with
40 resized cells in place of 99. It costs 24.7 ps of setup slack at SS
(+117.0 ps against +141.7), 649 more hold buffers (529 more placed cells) and 2.1 to 2.6 mV
more drop on the top's own cells. On these figures the layout is fit to
adopt, once a whole sign-off of it (drc, lvs, antenna, equivalence,
mutants, levels) has passed; the padding on the global routes and after
routing stays unexplained.

Open and unchecked
------------------

* Overflow at the start of detailed routing is 1 track, not none.
* Not run: the whole sign-off, so drc, lvs, antenna, grid, power, sdc,
  constrained, exceptions, equiv, mutants, levels, goals and record were
  not checked on this layout. ``measure-scan``, ``measure-vt`` and
  ``measure-utilization`` were not run.
* 912 hold buffers on the global routes (145 in Top route 3) and 1,738
  after routing for 33 ends under margin (1,257 for 5) are not traced.
* axi_clk now comes 5.8 ps after clk at SS; the trunk copy of Top route 3
  was not tuned to the new tree.
* The new grid's drop was measured at the flow's and sign-off's bump
  points as committed; ``scripts/bump_sources.py`` was not run again, since
  the M8 and M9 straps did not move.
