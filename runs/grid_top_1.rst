Top grid 1: partner straps on M7
================================

``make layout-top`` at the top's five threads on the release's synthesized
netlists and slice views (run record Release 2), with the grid change of
this record and nothing else, then ``signoff run signoff/ambr_top.toml
--only ir -j 4`` (the slice's whole run of Release 2 beside it, for the
slices' power) and ``--only slack,electrical,clocks,routing,placement -j
4``, each into a folder of its own, and ``scripts/measure_ir.py`` on the ir
run with the slice's ir folder of Release 2. The overflow and the hold
repair are not changed here.

Cause
-----

The top's own drop in release 1.0 is 15.69 mV (2.24%) on VDD at
``u_slice2`` and 15.12 mV (2.16%) on VSS at ``u_slice4``, over the 2% share
of the specification (section IR drop). Sign-off's analysis draws each
slice pin's current at the pin's middle, the slice's centre in x. A slice's
M6 supply pins meet the top only where an M7 strap of their net crosses
them, and with one strap of each net every 10.8 um the nearest VDD straps
of ``u_slice2`` cross 6.05 and 4.75 um from its centre. Setting one layer's
resistance to zero in the same analysis of the release's top locates the
rest of the drop:

============================= =========== =========
Layer at zero resistance      Top's drop  Saved
============================= =========== =========
none (release 1.0)            2.24%
M8                            1.80%       3.1 mV
M8 and M9                     1.69%       3.9 mV
M9                            1.96%       2.0 mV
M7                            2.07%       1.2 mV
V6                            2.04%       1.4 mV
V8                            2.15%       0.6 mV
V7                            2.19%       0.4 mV
============================= =========== =========

The meshes from the bumps take about 4 mV; most of the rest lies in the
slices' M6 pins between the straps and their middle. The bumps and the M9
pins stay as released, and M8 and M9 already use the deck's widest strap
over two thirds of each layer, so the change is on M7.

Fix
---

Beside each 0.544 um M7 strap stands a 0.288 um strap of the other net, in
the first gap of the pass-through east of it. A slice's M6 pins then meet a
strap of their net about every 5.4 um. ``floorplan/top_floorplan.py`` finds
each gap from the pass-through pins, which stay where they were, keeping
0.072 um to the pass-through wires and 0.16 um to the wide strap, and
writes ``m7_partners.tcl``; ``flow/ambr_top/pdn.tcl`` adds one stripe per
line. The grid generator dropped every partner that stood closer than
about 0.15 um to its strap (0.07 um: none placed, 0.08 um: all 84), though
the deck asks for 0.072 um, so the floorplan keeps 0.16 um. The generator's
comment had the straps' nets the wrong way round (VSS is at the offset);
``-starts_with GROUND`` now states it in the grid script. 84 partners are
placed; 66 warnings say that no V6 cut fits where a partner only touches
the end of a slice pin (4 nm of overlap at x 117.284 um).

Result
------

================================== ================== ==================
Figure                             Release 1.0        Partner straps
================================== ================== ==================
top's own drop, VDD                15.69 mV, 2.24%    11.90 mV, 1.70%
                                   (``u_slice2``)     (``u_slice7``)
top's own drop, VSS                15.12 mV, 2.16%    11.30 mV, 1.61%
                                   (``u_slice4``)     (``u_slice5``)
top's own cells, VDD / VSS         6.94 / 7.38 mV     6.50 / 6.66 mV
both levels added, worst           2.81%              2.27%
setup slack, func SS               +90.5 ps           +71.3 ps
hold slack, SS / FF                +27.1 / +6.0 ps    +18.4 / +4.9 ps
clk / axi_clk mean, SS             433.3 / 426.9 ps   428.3 / 432.5 ps
clk / axi_clk mean, FF             261.2 / 264.6 ps   262.7 / 276.5 ps
clock skew, port skew              19.1, 11.7 ps      17.1, 8.8 ps
placed cells                       21,360             20,579
router markers                     0                  0
================================== ================== ==================

Lines from the runs::

  PASS  ir           2 of 2 items passed, 521 s
  drop/VDD: 1.6994 % (at most 3), 11.9 mV at u_slice7 (394.416, 73.596)
  drop/VSS: 1.6126 % (at most 3), 11.3 mV at u_slice5 (174.96, 73.98)
  PASS  slack        36 of 36 items passed, 245 s
  PASS  routing      6 of 6 items passed, 324 s
  PASS  clocks       16 of 16 items passed, 621 s

The grid change moved the placement, so the timing figures differ from the
release's by the placement as well as by the straps: setup is 19.2 ps
lower and hold at FF 1.1 ps lower, and ``axi_clk`` now arrives 13.8 ps
after ``clk`` at FF (3.4 ps in release 1.0). The clock balance stage was
not retuned for this layout.

Not run on this layout: power (the ir check used the power of its own run
with the slices' figures of Release 2), electrical's and placement's lines
were run but are not tabulated, the measurements (flat timing, budgets,
clock, channels), drc, lvs, and the whole sign-off. Its global route still
overflows; the overflow and hold changes are in run record Top route 5.
