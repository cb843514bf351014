Integration notes
=================

Liger-AMBR is delivered as one hard block, ``ambr_top``, with eight hardened
slices ``ambr_slice`` inside it. You place one block per 400G downlink
pipeline. This document gives what you need to connect it, time it and build
it into the chip. The ports and registers are specified in the interface
specification, and the design in the specification.

Clocks
------

============ ========== ============ ==============================================
Clock port   Frequency  Period       Source
============ ========== ============ ==============================================
clk          900 MHz    1.111 ns     core clock
axi_clk      450 MHz    2.222 ns     divided from the source of ``clk``
============ ========== ============ ==============================================

Every rising edge of ``axi_clk`` must lie on a rising edge of ``clk``. The
block times the two clocks together, with no synchronizer, no clock group and
no false path between them, so you must deliver them with balanced trees
from one source. The phase of ``axi_clk`` against ``clk`` (which ``clk``
edge of the pair it lands on) may be either.

In scan shift you drive both clock ports with the tester's 100 MHz clock and
hold ``scan_en`` at 1. In functional mode you hold ``scan_en`` at 0.

The SDC models each clock port as driven by a ``BUFx4_ASAP7_75t_L``. Inside
the block, the top's clock tree delivers each slice's clock pin early by
that slice's own insertion delay, so the slices' registers and the top's
port registers see the clock at one mean arrival.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and it is the only
reset. It resets the ``clk`` and ``axi_clk`` logic together. Its input budget
is 500 ps against ``clk``.

The block stretches every assertion, even one of one cycle, so you need not
hold it for a minimum time. Every ready output stays low until the stretch
has ended, and descriptors are taken only after every slice has finished its
init, within 330 ``clk`` cycles of ``rst_n`` rising. An AXI access in the
first cycle after reset completes once the block is ready. A reset discards
every descriptor held in the block and drops an open AXI transaction, so the
descriptor source, the descriptor sink and the AXI master must be reset with
the block. The packet-buffer write bus keeps running through a reset.

The interface specification, section Reset, gives the exact behaviour.

Port budgets
------------

Every budget is the delay outside the block, counted from the mean clock
arrival at the block's port registers. An input budget is the latest arrival
after the launching edge, and an output budget is the time that the receiver
needs before the capturing edge. The minimum delay outside is 0 ps for
every port.

===================== ======================================== ========= ===========
Interface             Ports                                    Clock     Budget
===================== ======================================== ========= ===========
descriptor ingress    ``in_valid``, ``in_data``, ``in_ready``  clk       500 ps
egress                ``out_valid``, ``out_data``,             clk       450 ps
                      ``out_ready``
packet-buffer bus     ``pb_in``, ``pb_out``                    clk       610 ps each
                                                                         end
AXI4-Lite slave       ``s_axi_*``                              axi_clk   1,000 ps
reset                 ``rst_n``                                clk       500 ps
scan, functional mode ``scan_en``, ``scan_in``, ``scan_out``   clk       500 ps
every port, shift     all                                      scan      3 ns
===================== ======================================== ========= ===========

Each input is modelled as driven by a ``BUFx2_ASAP7_75t_L`` and each output
as loaded with 5 fF. Every port is driven by a register or drives one inside
the block, so the budgets hold for any logic behind the block's registers.

Inside the block, each slice port is split 722 ps to the top and 389 ps to
the slice (specification, section Port budgets). You need not know this
split unless you retime a slice.

Pin edges
---------

====== ==========================================================================
Edge   Ports
====== ==========================================================================
west   ``in_*``, ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
east   ``out_*``
north  ``pb_in[575:0]``
south  ``pb_out[575:0]``
====== ==========================================================================

The floorplan document gives the order and layer of the pins.

Packet-buffer write bus
-----------------------

The packet buffer's 576-bit write bus (512 data bits and 64 sideband bits)
crosses the block from north to south on ``clk``. The block carries it
through two register stages, which it places and owns, so
``pb_out`` is ``pb_in`` delayed by 2 cycles. The stages sit in the spine
between the two rows of slices. They have no reset and no clock gate.

Bit i enters at ``pb_in[i]`` and leaves at ``pb_out[i]`` at the same x
coordinate. It runs on M7 over a north-row slice to the first stage and on
M7 over a south-row slice from the second stage. You must bring each bit to
the x of its north pin and take it from the same x on the south edge, and you
must count the two cycles of latency in the packet buffer's write path.

Power
-----

The block takes its supplies on M8 and M9 meshes over the whole die, which
you feed from flip-chip bumps on a 50 um grid per rail. M1 to M7 inside the
block carry no supply pins for you to reach.

The static IR drop inside the block is held within 3% of the supply on each
rail, 2% in the top's mesh and 1% inside each slice, measured from the
bumps (specification, section IR drop). The power behind it assumes 4 mW for
each of the 56 SRAMs, which is an estimate, because the SRAMs have only a
typical model.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - View
     - Contents
     - Where make writes it
   * - GDS
     - the top's layout with the eight slices merged in, and the slice's
     - ``build/pnr/<level>/results/asap7/<level>/base/6_final.gds``
   * - LEF
     - the slice's abstract, which the top is placed against
     - ``build/pnr/ambr_slice/views/ambr_slice.lef``
   * - Liberty
     - the slice's timing views at the slow, typical and fast corners
     - ``build/pnr/ambr_slice/views/ambr_slice_<corner>.lib``
   * - netlist
     - the final Verilog netlist of each level
     - ``build/signoff/<level>/layout/final.v``, written by the sign-off run
   * - SPEF
     - extracted parasitics of each level, at each corner
     - ``build/signoff/<level>/parasitics/<corner>.spef``, written by the
       sign-off run
   * - SDC
     - the constraints of each level, by mode (``func``, ``shift``)
     - ``constraints/<level>.<mode>.sdc``, kept in the repository

``make abstract-slice`` writes the slice's LEF and Liberty views from its
layout, and the top's floorplan and placement read them. The sign-off run of
each level (``signoff run signoff/<level>.toml``) writes that level's final
netlist and parasitics. ``make measure-flat`` times both levels flat, with
the parasitics of both.

The SRAM timing in every view rests on a typical-only model, so the timing
figures of the slice and top Liberty views are estimates.

The late change
---------------

One change will come after closure, and it will be made as an ECO. Both the
bucket and the deficit will then charge each packet's length plus one of four
overheads set by software, chosen per bearer. The change adds an adder ahead
of the bucket's loop in every slice.

The frozen design already holds everything the change reads: the overhead
select in each bearer word (BEARER_CONFIG[17:16]) and the four overhead words
OVERHEAD[0] to OVERHEAD[3] of each slice window. Software can therefore write
them before the change, and they take effect only after it.

The ECO will be a script on the frozen slice's routed database, with the RTL
change as a patch in ``eco/`` that make applies to a copy. The frozen RTL and
scripts stay as they are, so the frozen database can always be rebuilt. The
ECO must keep the slice outline, pins and SRAM placement and move or resize
at most 5% of the slice's standard cells. It has its own sign-off
configuration, with the same limits as the frozen design and a check that the
frozen parts are unchanged.

For you, the change will replace the slice's GDS, Liberty and netlist and the
top's merged GDS. The slice's LEF and the top's pins, outline, budgets and
register map stay the same.
