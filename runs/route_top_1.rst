Top route 1
===========

``make cts-top``, ``make route-top`` and ``make finish-top`` at commit
52a500b, on placement 2 (runs/place_top_2.rst) and the slice's views from
its routed stage. Four threads. Slacks are the flow's own, on its extracted
wires with the slices' Liberty views, per corner.

Clock tree
----------

The architecture asks for each slice's clock pin early by the slice's
insertion delay, the top's port registers within 5% of the period (55.6 ps)
of the mean, and clk and axi_clk balanced. ``clock_balance.tcl`` reports it
after the tree, at SS, midway between early and late arrival:

============================== ==============================================
Figure                         Value
============================== ==============================================
clk registers                  -3.2 to +15.5 ps about the mean of 392.6 ps
axi_clk registers              -3.2 to +0.5 ps about the mean of 393.3 ps,
                               after 17 buffers at the axi_clk port
slices' clock pins             210.0 to 225.8 ps
slices' insertion (slow view)  217.5 to 218.6 ps
slices' registers              +34.9 to +50.8 ps from the top's mean
largest clock slew, register   39.0 ps at SS
============================== ==============================================

Three faults of the first trees, and their fixes:

* axi_clk's tree ended 312 ps before clk's (122 against 434 ps at SS). A
  chain of BUFx4f at the axi_clk port now delays it to clk's mean.
* The east fence kept clock buffers out of the east strip, so leaves of 19
  to 25 flops ran over 47 um of the 6 um strip: 95 ps of clock slew at SS and
  60.5 ps at TT on 8 pins, over sign-off's 60 ps. The fence is now lifted
  after global placement; 39.0 ps.
* Moving a slice's clock pin to the net one level up the tree, to bring it
  earlier, loaded the shared nets and spread the registers over 54 ps; the
  step was taken out, and the slices stay within the 5% window, 35 to 51 ps
  late. Sign-off's timing uses the slice's views, which carry the insertion,
  so the slack below includes that lateness.

Routing
-------

============================== ============ =========== ===========
Figure                         First route  Hold at 20  Route 1
============================== ============ =========== ===========
global route overflow          72           111         77
detailed route markers         0            0           0
setup slack, SS                +22.2 ps     +63.2 ps    +112.7 ps
hold slack, SS                 -32.9 ps     +4.8 ps     +24.3 ps
hold slack, FF                 -21.7 ps     +3.0 ps     +7.7 ps
============================== ============ =========== ===========

The first route missed hold on 176 pass-through first stages: each
``pb_in`` wire ran from its pin straight to the flop, kept from repair by
``set_dont_touch``, and the flop's clock came up to 59 ps after the mean
against the port's 0 ps minimum delay. Every bit now has a port buffer in
the spine, and repair pads between the buffer and the flop. A hold margin of
20 ps in place of 8 ps then closed hold, at 7,234 hold buffers. Route 1 keeps
8 ps and repairs once more on extracted wires after routing
(``post_detail_route.tcl``, 3 ps margin): 562 hold buffers at the tree, 3,041
at global route and 113 after routing.

The overflow lies at two cuts of the spine, x = 150 um (52 tracks) and
290 um (24 tracks). The detailed router had no marker left after its eighth
pass, and none after the reroute of the repair that followed.

============================== ====================================================
Figure                         Value
============================== ====================================================
stage time, 4 threads          tree 19 to 27 s, route 53 to 69 s, finish 35 to 37 s
design area                    126,446 um2, 123,036 um2 of it the slices
spine                          689 tracks a cut, at most 470 nets crossing one
flow's static drop             VDD 6.5 mV, VSS 7.5 mV (flow's own analysis)
GDS                            merged with the slice's routed GDS
============================== ====================================================

Not checked here
----------------

Sign-off's own figures are in runs/signoff_top_1.rst. The flow's drop
analysis feeds the grid from every M9 strap end and is no sign-off figure.
