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

Outline
-------

The block is a rectangle with its long side east-west. Release 2.0, the
current release, is 405.648 x 270.0 um (109,525 um2, 1.50:1), with slices
of 93.744 x 128.52 um (12,048 um2). Release 2.0 stores the slices' timing
wheel more cheaply than release 1.1, and its outlines are fixed from a 54%
starting utilization of the slice at its RTL freeze (run record
Synthesis 2):

=========== ============================== ============================== =========
Level       Release 1.1                    Release 2.0                    Ratio
=========== ============================== ============================== =========
slice       106.272 x 144.72 um            93.744 x 128.52 um             1:1.37
            (15,380 um2)                   (12,048 um2)
block       455.76 x 302.4 um              405.648 x 270.0 um             1.50:1
            (137,822 um2)                  (109,525 um2)
=========== ============================== ============================== =========

Each group of pins stays on the same edge and in the same order in both
releases (floorplan document, section Top level). The pass-through bits
keep their order from west to east, and ``pb_in[i]`` and ``pb_out[i]``
share one x, but the x of each bit follows the die's width, so a packet
buffer laid out for release 1.1 does not line up with release 2.0. The
floorplan document, section Top level, gives each group's edge, layer and
order, and the block's LEF in the hand-off (``ambr_top/ambr_top.lef``)
gives every pin's place on the die of release 2.0.

Power
-----

The block takes its supplies only on M9. VDD and VSS run as meshes of 2 um
straps on M8 and M9 over the whole die, one VDD and one VSS strap every
6 um on each layer, and the M9 straps are the block's supply pins. M1 to M7
carry no supply pin for you to reach. The floorplan document, section Power,
gives the grid of each level.

The block assumes flip-chip bumps on a 50 um grid per rail, with each VSS
bump 25 um east of the VDD bump of its row. Each bump is a 16 um pad over
two or three M9 straps of its rail: 40 VDD and 35 VSS bumps on the
405.648 x 270.0 um die of release 2.0 (54 and 48 on release 1.1's die).
Sign-off's IR analysis feeds the M9 straps at these
points, and ``scripts/bump_sources.py`` writes them from the routed layout. If
your bump grid differs, you must run that script and the analysis again.

The static drop is limited to 3% of the supply on each rail, both levels
added. The specification, section IR drop, shares it out as 2% (14 mV) for
the top and 1% (7 mV) for each slice. Release 2.1 measures these drops (run
record Release 5, sign-off's ir check of each level and ``make
measure-ir``):

=========== ======= ================================ ===========================
Level       Share   Measured                         Result
=========== ======= ================================ ===========================
top         2%      1.98% (13.87 mV at ``u_slice3``, met, 0.13 mV inside
                    VDD), 1.84% (12.85 mV, VSS)      the share on VDD
slice       1%      0.58% (4.04 mV VDD), 0.66%       met
                    (4.59 mV VSS)
both        3%      2.56% on VDD (``u_slice3``),     met
                    2.49% on VSS (``u_slice0``)
=========== ======= ================================ ===========================

Release 2.0 measured the same to 0.02 mV (run record Release 4), and
release 1.1 1.70% and 1.61% at the top and 2.27% and 2.19% added (run
record Release 3). The same slice current now runs along narrower
slices to fewer bumps (floorplan document, section Grids of release 2.0),
so the top's VDD drop stands at its share. If you draw more current through
the block's supply pins than these figures assume, or feed it from fewer
bumps, the top's share and the sum of 3% can be exceeded.

The power behind these drops is 515.9 mW for the block and 63.1 mW for each
slice under the bench's workload (run record Release 5). It assumes
4 mW for each of the 56 SRAMs, which is an estimate, because the SRAMs have
only a typical model.

Register map
------------

Software sees 64 KiB of AXI4-Lite space: global registers at 0x0000 to
0x0FFF and one 4 KiB window for each slice from 0x1000. The interface
specification, sections Address map, Global registers and Slice registers,
gives every register and its reset value. An access above 0x8FFF gets
SLVERR.

Each slice window holds the four encapsulation overheads OVERHEAD[0] to
OVERHEAD[3] (word 0x100 to 0x103, 8 bits each), and each bearer word
BEARER_CONFIG holds the 2-bit overhead select in bits 17:16. The frozen
design stores and reads them back but charges no overhead. After the late
change, each packet is charged its length plus the selected overhead
(section The late change below).

Scan
----

Every register of both levels is a scan flop on a chain. The top has 16
chains from ``scan_in[k]`` to ``scan_out[k]``, all on the west edge, and
each top chain passes two chains of one slice. In release 2.1 the 16
chains hold 39,028 flops (4,284 of the top and 4,343 in each slice), and a
shift of every chain through both levels passes (run record Release 5,
``make measure-scan-top``).

In scan shift you drive ``clk`` and ``axi_clk`` with the tester's 100 MHz
clock and hold ``scan_en`` at 1. Every clock gate is held open by
``scan_en``. The shift constraints give every port 3 ns outside the block.
The interface specification, section Scan, and the floorplan document,
section Scan, give the chain order. No compression or test point is
inserted.

Hand-off
--------

``make handoff`` gathers the hand-off into ``build/handoff`` from the
layout, the sign-off runs, flat timing and the late change's ECO layout of
the same checkout. ``build/handoff/MANIFEST.tsv`` names each file's source,
the commit it was built from (for a committed file, the last commit that
changed it), the run that made it and the start of its SHA-256. The
hand-off stops with the missing file's name and the run that makes it.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - File in ``build/handoff``
     - Contents
     - Made by
   * - ``ambr_top/ambr_top.gds``
     - the top's layout with the eight slices merged in
     - ``make layout``
   * - ``ambr_slice/ambr_slice.gds``, ``ambr_slice.lef``
     - the slice's layout and its abstract, which the top is placed against
     - ``make layout``
   * - ``ambr_slice/ambr_slice_<corner>.lib``
     - the slice's timing views at the slow, typical and fast corners
     - ``make layout``
   * - ``ambr_top/ambr_top.lef``, ``ambr_top_<corner>.lib``
     - the block's abstract and its timing models at the slow, typical and
       fast corners, written from the final top with the slices' views
     - ``make handoff`` (``abstract-top``)
   * - ``<level>/<level>.v``
     - the final netlist of each level
     - ``make signoff``
   * - ``<level>/<level>_<corner>.spef``
     - extracted parasitics of each level at SS, TT and FF
     - ``make signoff``
   * - ``<level>/<level>.<mode>.sdc``
     - the constraints of each level in modes ``func`` and ``shift``
     - committed
   * - ``budgets/``
     - the slice's port budgets (``ambr_slice.toml``, its port tables), the
       budget check's log and the slice port paths of flat timing
     - committed, ``make measure-budget``
   * - ``timing/flat_<mode>_<corner>.*``
     - flat timing across both levels in both modes at SS and FF: the
       summary and the worst paths
     - ``make measure-flat``
   * - ``eco/``
     - the ECO layout's database (``.odb`` and ``.def``) and the late
       change's patch
     - the ECO layout, committed

The SRAM timing in every view rests on a typical-only model, so the timing
figures of the slice and top views are estimates. The SS, TT and FF
parasitics of a level are one extraction, since the ASAP7 kit has one set of
interconnect rules.

``make handoff-check`` reads every view back once and writes a pass or fail
line for each: the LEFs against their DEFs (size, pins, shapes,
obstructions), the top's netlist timed with the slice's Liberty at each
corner, every SPEF and SDC on its netlist, the GDS against the DEF's die,
and the manifest's checksums. The top's Liberty models are loaded and
linked, not timed. The hand-off was not rebuilt for release 2.1. Run
record Hand-off 3 gives the results for release 2.0,
Hand-off 2 those for release 1.1 and Hand-off 1 those for release 1.0.

The late change
---------------

The late change is made as an ECO on the frozen design. Both the bucket and
the deficit charge each packet's length plus one of four overheads set by
software, chosen per bearer. The change adds an adder ahead of the bucket's
loop in every slice.

The frozen design already holds everything the change reads: the overhead
select in each bearer word (BEARER_CONFIG[17:16]) and the four overhead words
OVERHEAD[0] to OVERHEAD[3] of each slice window. Software can therefore write
them before the change, and they take effect only after it.

The ECO is a scripted stage on the frozen slice's routed database (``make
eco``), with the RTL change as a patch in ``eco/`` that make applies to a
copy. The frozen RTL and scripts stay as they are, so the frozen database can
always be rebuilt. The ECO keeps the slice outline, pins and SRAM placement
and moves or resizes 645 of the slice's 23,660 standard cells, within the
goal of 1,155 that its sign-off configuration sets for the 5% that the
requirements allow (run records Slice ECO 1 and Release 5). It has its own
sign-off configuration at each level, with the same limits as the frozen
design and a check that the frozen parts are unchanged.

For you, the change replaces the slice's GDS, Liberty and netlist and the
top's merged GDS. The slice's LEF and the top's pins, outline, budgets and
register map stay the same.

Known limits
------------

Release 2.1 (run record Release 5) signs off the frozen slice, the frozen
top, the ECO slice and the ECO top, and the project's measurements pass.
These limits stand:

- The top's own static drop on VDD is 1.98%, 0.13 mV inside its 2% share.
- The top's hold margins are +16.0 ps at SS and +3.2 ps at FF; the slices'
  are +23.7 and +7.3 ps.
- ``axi_clk`` reaches the top's registers 10.5 ps before ``clk`` at SS and
  4.2 ps before it at FF.
- The top's global routes end 11 tracks over at the first route and 13 at
  the start of detailed routing, at M5 strap pairs of the spine; detailed
  routing ends with no marker (run record Release 5; run records Top route
  8 and Top route 9 for the cause).
- All SRAM timing and power come from typical-only models and are
  estimates.
