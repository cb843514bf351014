Top route 3
===========

Superseded by run record Release 2 for its figures. This layout was built
on the top netlist of Top sign-off 3, which the committed files no longer
make (run record Top clean rebuild 1). The causes and the flow changes below
stand and are the released flow's; the released top's figures are in
Release 2.

``make place-top``, ``cts-top``, ``route-top`` and ``finish-top`` with the
flow of commit 57c639d, on the netlist of commit 82e88a0 (the layout of run
record Top route 2), so that the figures compare with that layout's fourth
sign-off. Five threads, the count that ``flow/ambr_top/flow.mk`` now pins. Sign-off:
``signoff run signoff/ambr_top.toml --only slack,electrical -j 4``.

Cause and fix
-------------

Route 2 carried 5,867 hold buffers on 25,092 placed cells. Each was traced
forward to the register, slice pin or port that it serves, and the ends set
against sign-off's hold slack of the fourth run. Most were padded far past
any need: the median hold slack at FF of their ends was 29 to 171 ps by
kind of path. 4,893 of them came from repair on the global routes, which
read the clock trunks about 40% slower than extraction does
(``clkbuf_4_1__f_clk`` at FF: 58.4 ps against 37.6 ps at sign-off). With
5% derates each way on 380 ps of estimated tree, hold between a port's
reference register and its capture register read up to 60 ps worse than
sign-off finds it::

  0 | ... | -62.985 | -10222.853 | scan_out[8]
  [INFO RSZ-0032] Inserted 4893 hold buffers.

axi_clk's tree began with 20 buffers at its port, clk's with long trunk
wires. The global routes slowed clk's trunk but not the chain, so at global
route axi_clk came 80 ps early, and every axi_clk-to-clk path, ``scan_out[8]``
among them, took hold buffers. At sign-off the same chain left axi_clk
0.4 ps from clk at SS and 32.5 ps early at FF.

The pass-through first stages sit at the top's mean clock arrival: midway
between early and late, within 7.2 ps at FF. Their ``pb_in`` hold check
compares a first stage's late clock with the reference register's early
clock, with no common-path credit between them, so each input needs about
55 to 62 ps of data delay at FF; the port wire and port buffer give about
48 ps.

Fixes, all in ``flow/ambr_top/``:

* ``clock_balance.tcl``: axi_clk's trunk is a copy of clk's path to the
  west-strip register nearest clk's mean, the same cells at the same places,
  down to where axi_clk's own gate and leaves take over; three small buffers
  at the port close the rest at SS.
* ``post_global_route.tcl``: slew, capacitance and setup are repaired on the
  global routes, hold is not (``SKIP_INCREMENTAL_REPAIR``).
* ``post_detail_route.tcl``: hold is repaired on extracted wires with the
  platform's cell list, which the routing stage otherwise leaves unset (route
  2 took 503 HB cells there), and once more with scan_en free and a margin of
  0, since routing moved the enable's buffers. The first sign-off of this
  layout missed shift hold by 27.1 ps at one end::

    fail hold/shift/SS: -0.027112 ns (at least 0), scan_en to
         u_pbw_pipe.second_q[7]$_DFF_P_/SE; 1 of 13652 endpoints miss

* ``pass_through.tcl``: a buffer ahead of each first stage, placed with the
  bit in the spine's north band and kept from repair.

The column fences of run record Top placement 3 also served this netlist: global
routing overflow fell from 165 tracks without them to 56.

Buffers by kind of end
----------------------

Hold buffers counted by the end that they serve, with sign-off's worst hold
slack at FF over those ends (func and shift alike). ``pb_in`` inputs also
hold the 576 buffers of ``pass_through.tcl`` in route 3.

=================================== ============== ==============
Ends                                Route 2        Route 3
=================================== ============== ==============
pass-through first stages           1,387, +7.2    468, +11.9
pass-through second stages          31, +24.0      20, +17.0
``pb_out``                          419, +72.2     65, +66.4
``scan_out``                        153, +92.8     8, +77.3
scan inputs (SI) of other flops     387, +14.6     366, +11.3
AXI slave and its clk crossings     464, +7.4      308, +7.8
slice ports and the rest            2,925, +19.0   1,558, +23.1
not traced to an end                101            0
all                                 5,867          2,793
=================================== ============== ==============

By the step that inserted them: route 2 took 792 at the tree (37 of them
with scan_en free), 4,893 on the global routes and 195 after routing; route
3 took 858 at the tree (86 with scan_en free), 59 on the global routes
(setup repair's own), 1,257 after routing and 619 after routing with
scan_en free. Every repair ran with both corners in one session; the ends
that they padded pass at sign-off, one corner at a time, by 7.8 ps or more.

Result
------

=================================== ================== ==================
Figure                              Route 2            Route 3
=================================== ================== ==================
placed cells                        25,092             22,017
hold buffers                        5,867              2,793 and 576
                                                       input delays
global route overflow, tracks       132: 70 at x 150,  56: 38 at x 180
                                    58 at x 290,       to 190 um, 4 at
                                    4 elsewhere        320 to 330, 2 at
                                                       200 to 210, 1 at
                                                       60 to 70
detailed route markers              0                  0
setup slack, SS / FF                +53.9 / +264.3 ps  +154.1 / +315.4 ps
hold slack, SS / FF                 +27.9 / +7.2 ps    +22.9 / +3.3 ps
clk / axi_clk mean, SS              440.9 / 441.3 ps   416.6 / 415.1 ps
clk / axi_clk mean, FF              281.5 / 249.0 ps   258.0 / 248.9 ps
design area                         126,585 um2        126,297 um2
=================================== ================== ==================

Slack and clock means are sign-off's (route 2: fourth run of Top sign-off 1;
route 3: a run of those two checks alone), func and shift alike; the means are those of the
top's registers. Both checks pass::

  PASS  electrical   13 of 13 items passed, 170 s
  PASS  slack        36 of 36 items passed, 171 s
  figures: period_ns=1.111 setup_slack_ns=0.15408 hold_slack_ns=0.003268

The worst hold end is ``pb_in[111]`` to its first stage, +3.3 ps at FF. The
spine is crossed by at most 472 nets (x 182.1 um) on 689 tracks
(``scripts/measure_channels.py`` on the routed DEF).

Open and unchecked
------------------

* Detailed routing started with 56 tracks of global-route overflow, not
  none; it ended with no marker. 100 congestion rounds in place of 30 left
  54.
* axi_clk still comes 9.1 ps before clk at FF (1.5 ps at SS): the trunk is
  copied, but axi_clk's own gate and two levels stand for clk's three leaf
  levels.
* The padding after routing stays generous (median slack at FF 20 to 43 ps
  by kind), at a margin of 3 ps with both corners in one session; it was not
  traced further.
* Only slack and electrical ran; drc, lvs, clocks and ir did not. The flat
  measurements (``measure-clock``, ``measure-flat``, ``measure-budget``)
  were not run on this layout.
