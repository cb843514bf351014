Slice clock tree, route and finish 2
====================================

The slice was built again from an empty build folder, on the netlist of
``make synth-slice`` (32,069 cells), through the new finish stage to GDS and
views. Three builds followed one another. Build ``a`` is the flow at commit
7764de1. Build ``b`` adds the scan_out buffers of the stitch (commit
49c2b0d). Build ``c`` adds the hold repair on the scan enable's paths after
the tree (commit f5dff51). The record of the first whole sign-off run says
why each change was made.

Stage times
-----------

Wall-clock time of each make target at 8 threads (``PNR_THREADS=8``), with a
sign-off run of other work beside some of them:

======================== ========= ========= =========
Target                   Build a   Build b   Build c
======================== ========= ========= =========
``place-slice``          33 s      30 s      not run
``cts-slice``            19 s      14 s      15 s
``route-slice``          35 s      28 s      33 s
``finish-slice``         68 s      54 s      60 s
``abstract-slice``       22 s      in finish in finish
======================== ========= ========= =========

``place-slice`` includes the floorplan, the DEF, the picture, the timing
report and the floorplan check. ``finish-slice`` includes the final report,
the GDS merge, the picture and the three timing views with the LEF.
``abstract-slice`` wrote the views from ``4_cts`` for the top before routing.
A build from the netlist to the views takes under 3 minutes.

Figures of build c
------------------

============================== ====================================================
Figure                         Value
============================== ====================================================
placement                      +67.9 ps setup at SS, ideal clocks; overflow 0.10
clock tree                     registers at 233.1 to 254.6 ps, mean 242.0 ps
                               (SS, estimated wires); 151 buffers and 871 hold
                               buffers in the repair after it
global route                   3,470 tracks over at first, 0 in the end;
                               296,573 um
detailed route                 0 markers
final report, extracted        setup +38.8 ps SS, +205.6 ps FF; hold +27.5 ps SS,
                               +8.9 ps FF
design area                    8,425 um2, 57% of the core
============================== ====================================================

Checks from the closing notes
-----------------------------

SRAM clock pins. The tree builder gave the SRAMs no tree of their own. At
``4_cts`` of build c their 11 clock pins arrive at 238.8 to 244.0 ps at SS,
inside the registers' 233.1 to 254.6 ps, mean 242.0 ps (build a: 227.7 to
235.1 ps, mean 232.1 ps). Disconnecting them before the tree would change
nothing, so the flow leaves them on it.

Clock wire estimate. The router's estimator prices clock trunks by the layers
that they will be routed on and takes no ``set_wire_rc -clock`` (its message
EST-0326). Its mean register arrival of 242.0 ps at SS compares with 211.1 ps
at SS in sign-off 2 on extracted wires, 31 ps over. The views that the top
reads come from the routed slice, so the estimate no longer reaches the top.

Hold at the SRAM inputs. On sign-off's extracted parasitics of build c, one
corner per session, the worst hold slack on the 797 SRAM data, address and
control pins is +80.3 ps at SS and +14.7 ps at FF, beyond the SRAMs' 50 ps
hold time and the 8 ps uncertainty.

M6 to M7 vias. The slice grid ends on M6 and has no V6 cut, so the cut
pitch does not arise in the slice. It is the top's grid that joins the
slices' M6 pins from M7.

Final report per corner. The flow's final report reads the extracted SPEF
once. The hook ``flow/hooks/final_corners.tcl`` reads it again for each
corner by name and writes the worst path of each corner and side to
``6_final_corners.rpt``. Its hold at FF of build c (+8.9 ps) stands within
0.4 ps of sign-off's functional hold at FF (+9.0 ps).

Scan enable. ``scan_en`` reaches its 7,605 pins through a tree of 7 levels of
buffers, at most 64 loads a buffer (``4_cts`` of build a).

Gated branches. The 7,565 registers, behind their 40 clock gates or not,
arrive within a spread of 20.3 ps at SS and 19.3 ps at FF on extracted
wires (``make measure-clock-slice-SS`` and ``-FF``).

Views
-----

``build/pnr/ambr_slice/views/`` holds ``ambr_slice.lef``,
``ambr_slice_slow.lib``, ``ambr_slice_typical.lib``,
``ambr_slice_fast.lib`` and ``ambr_slice.gds``, from ``6_final``. The LEF
has the signal pins on M5, VDD and VSS on M6 and obstructions on M1 to M6,
and nothing on M7. The clock-to-output on ``out_valid`` at the smallest load
is 289.2 ps slow, 208.6 ps typical and 162.1 ps fast, so each view carries its
own corner. The views of the tree, which the top read first, gave 293.7,
214.1 and 168.1 ps.
