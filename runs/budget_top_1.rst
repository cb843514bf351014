Top budget repair 1
===================

Superseded by run record Release 2 for its figures. The repaired layout
below is the top of Top sign-off 3, whose netlist the committed files no
longer make (run record Top clean rebuild 1). The method stands and is the
released flow's ``budget-top`` stage; the figures of the released top are in
Release 2.

``make budget-top`` with the flow of commit 524b2a5, on the routed top of run
record Top route 3 (``build/pnr/ambr_top/results/asap7/ambr_top/base``). Five
threads, the top's pinned count. The result is the flow variant ``budget``
(``results/asap7/ambr_top/budget``), which sign-off and the ECO top now read.
Measured with ``signoff run signoff/ambr_top.toml --only parasitics`` into its
own folder, then ``make measure-flat`` and ``make measure-budget`` pointed at
that run (the whole sign-off is run record Top sign-off 3).

Cause
-----

Flat timing of Top route 3 gave 9 of 1,448 slice port paths over the top's
part at SS, up to 763.0 ps against 722.1 ps (65% of 1,111 ps; Liger-AMBR
architecture, section Interfaces). Setup slack of the same paths was +158.6
to +201.7 ps: the whole path meets the cycle, the top's part does not. The
flow's repair sees only setup slack, so it never worked on them. Two kinds:

* ``out_valid`` of slices 0, 1, 2, 3 and 6 into the column merge: after the
  pin come eleven gates, four of them buffers that fan the select out to 15
  to 24 loads each, and the capture registers are clocked 45 ps before the
  top's mean. Slice 2's path::

    578.0 ^ u_slice2/out_valid (ambr_slice)
    ...
   1117.1 v u_egress.gen_column[2].u_column._0848_/A2 (OA332x1_ASAP7_75t_L)
   1281.6 ^ u_egress.gen_column[2].u_column.column_data_q[5]$_DFF_P_/D

* ``in_data[41]`` and ``cfg_req_addr[8]`` of slices 3 and 7, the far
  columns: from the ingress and configuration registers in the middle, the
  wire runs through eleven BUFx2 and BUFx3, each 52 to 65 ps at a slew of 50
  to 87 ps.

Fix
---

``flow/ambr_top/budget.tcl`` turns the budget into constraints at each slice
pin, counted from the mean midway clock arrival at the top's 4,198 registers,
as the flat measurement counts it:

* a slice input gets an output delay, so that its data must arrive by the
  top's mean plus 65% of the period, less a margin of 15 ps;
* a slice output gets an input delay of the top's mean plus 35% of the
  period, plus the margin, so that the top's logic after the pin must fit
  into 65%. This input delay has no common clock path with the capture
  register, so it is stricter than the budget by the reconvergence credit
  (14 to 21 ps at SS).

``make budget-top`` runs the ECO steps of the slice's late change on the
routed top, one corner a session: setup repair at SS with these constraints
(two rounds), hold at FF on the top's own constraints, setup at SS again,
fill, and the flow's final report and GDS. Each round legalizes only the
cells that repair resized, with every other cell locked, takes the wires off
the nets whose pins changed, and routes them again. Repair may spend up to
20% of area for 1% of period on these paths (the router's area price), and
keeps the clock tree as it is, since the budgets count from its mean.

Step by step (slack in the step's session, on the platform's extraction
rules without via resistance, which reads the top's mean 10.8 ps earlier
than sign-off does)::

  eco: budget: top's mean arrival 405.9 ps over 4198 registers, period 1111.0 ps, top's part 722.1 ps, margin 15.0 ps, 752 slice inputs and 648 outputs constrained
  eco: setup slack before repair -93.8 ps, tns -3114.6 ps
  [INFO RSZ-0094] Found 117 endpoints with setup violations.
  eco: setup slack after repair -4.5 ps, tns -15.7 ps
  eco: setup slack after repair -0.4 ps, tns -1.1 ps      (second round)
  eco: hold slack before repair 6.7 ps, tns 0.0 ps        (FF: no repair)
  eco: setup slack after repair 1.0 ps, tns 0.0 ps        (check at SS)

Every round's detailed route ended with no marker. Against Top route 3, 99
cells were resized (41 BUFx2 to BUFx3, 12 INVx1 to INVx2, 7 BUFx3 to BUFx4f,
5 SDFHx1 to SDFHx4, the rest gates one size up), none moved, added or
removed; 185, 22 and 10 nets were routed again.

Result
------

Flat timing across both levels, on sign-off's extraction of the repaired top
and the slice's sign-off run (Slice sign-off 4):

=================================== ================== ==================
Figure                              Top route 3        Top budget repair 1
=================================== ================== ==================
slice port paths over, SS           9 of 1,448         0 of 1,448
worst top side, slice inputs, SS    738.9 ps           705.6 ps
worst top side, slice outputs, SS   763.0 ps           696.6 ps
slice port paths over, FF           0                  0
worst slice side, SS                289.1 ps           289.3 ps
flat setup, func SS                 +49.7 ps           +49.7 ps
flat hold, func FF                  +3.3 ps            +3.4 ps
flat hold, func SS                  +22.9 ps           +22.9 ps
top's mean clock arrival, SS / FF   416.6 / 258.0 ps   416.7 / 258.1 ps
cells resized                       --                 99
=================================== ================== ==================

::

  budget_check: func_SS: 0 port paths over their share: pass
  budget_check: func_FF: 0 port paths over their share: pass
  budget_check: pass

The worst top sides left are ``cfg_req_addr[8]`` of slices 3 and 7 (705.6
and 704.9 ps) and ``out_valid`` of slice 7 (696.6 ps). Flat setup and hold
ends are inside the slices (setup) and at the pass-through first stages
(hold), as before.

Open and unchecked
------------------

* The margin of 15 ps was chosen once, from the prototype's reroute loss of
  about 5 ps and the stage's extraction against sign-off's; it was not
  varied.
* The constraints are written for clk; axi_clk reaches no slice pin.
* The stage repairs resized cells only; no buffer was inserted or moved, so
  the wires of the far columns still run through small buffers.
