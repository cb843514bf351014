Top route 2
===========

``make cts-top``, ``make route-top`` and ``make finish-top`` at commit
82e88a0, on the placement of ``make place-top`` at commit 990355f (the same
anchors and bands as runs/place_top_2.rst, with the new M8 and M9 meshes and
the renamed scan nets). Eight threads. Slacks are the flow's own, on its
extracted wires with the slices' Liberty views, per corner.

Cause and fix
-------------

The first whole sign-off (runs/signoff_top_1.rst) failed ir, structure,
equiv and rtl. A second, stopped in drc after 31 minutes, passed those four
on a layout with the fixes below, and failed shift-mode hold::

  fail hold/shift/SS: -0.009203 ns (at least 0), scan_en to
       u_released.count_q[12]$_DFF_P_/SE; 8 of 13652 endpoints miss

The flow times the functional mode, where scan_en is held at 0, so nothing
repaired hold on the scan enable's tree; the gated counters' flops, whose
clock comes late, missed it in shift mode. ``post_cts.tcl`` now repairs hold
once more with scan_en free. Repairing again after routing with scan_en
free cost 19.7 ps of setup at SS (a trial at +9.6 ps against -10.1 ps), on a
scan_out path padded far beyond its hold, so that step stays out.

The slices' registers also came 35 to 51 ps after the top's mean in route 1.
``clock_balance.tcl`` now adds a buffer to every branch of clk's tree that
leaves the paths to the slices, twice, which brings them to +0.5 to +4.2 ps.

============================== ============ ============
Figure                         Route 1      Route 2
============================== ============ ============
global route overflow          77           132
detailed route markers         0            0
setup slack, SS                +112.7 ps    +9.6 ps
hold slack, SS                 +24.3 ps     +25.1 ps
hold slack, FF                 +7.7 ps      +7.3 ps
slices' registers to the mean  +35 to +51   +0.5 to +4.2 ps
clk and axi_clk means          392.6, 393.3 449.7, 446.3 ps
hold buffers                   3,716        5,880
sign-off drop, worst rail      5.53%        2.24%
============================== ============ ============

The worst setup path at SS runs from the AXI slave's read data register,
the last flop of scan chain 8, to ``scan_out[8]``, which the functional mode
bounds at 500 ps: 13 hold buffers sit on it although its hold slack is
+348 ps at SS. They come from repair with both corners in one session. The
setup slack fell from route 1 with the later clk tree: every register
branch carries two more buffers.

============================== ====================================================
Figure                         Value
============================== ====================================================
stage time, 8 threads          tree 21 s, route 117 s, finish 44 s
design area                    126,585 um2
spine                          689 tracks a cut, at most 476 nets crossing one
overflow                       70 tracks at x = 150 um, 58 at 290 um, 4 elsewhere
largest clock slew, register   38.8 ps at SS
============================== ====================================================

Not checked here
----------------

The sign-off of this layout is in runs/signoff_top_1.rst, section Third run.
The padding on the AXI paths has not been traced to its cause.
