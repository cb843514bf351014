Top placement 1
===============

``make place-top`` on the netlist of ``make synth-top`` (13,083 cells,
4,284 flops of the top's own), with the slice's views written from the clock
tree of slice placement 1. The slices are their abstracts, so every figure
that crosses a slice is an estimate. Slacks are at SS on estimated wires with
ideal clocks.

Cause and fix
-------------

The first pass missed by -170 ps on ``scan_out[6]``::

  u_egress.u_skid.first_q[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1   93.8  105.0   65.8  128.7 ^ output1388/Y (BUFx6f_ASAP7_75t_L)
              1868.7  619.3  748.0 ^ scan_out[6] (out)
                            -170.0   slack (VIOLATED)

Before the stitch, ``scan_out[6]`` was driven by a slice chain, so placement
left its port buffer beside the slice, 450 um from the west-edge pin, and the
stitch took the last flop of the chain near that buffer. The stitch now puts
the scan ports' buffers at their pins and takes each chain's last flop
nearest its port.

============================== ============ ============
Figure                         Before       After
============================== ============ ============
worst setup slack, SS          -170.0 ps    +13.9 ps
total negative slack           -170.0 ps    0 ps
============================== ============ ============

Result
------

============================== ====================================================
Figure                         Value
============================== ====================================================
die                            455.760 x 302.400 um (1.51:1)
own cells                      19.9% of the area beside the slices
global placement overflow      0.0971
design area                    125,820 um2, of which 123,033 um2 are the slices
worst setup slack, SS          +13.9 ps, in ``u_tick``
worst hold slack               +18.5 ps, before the clock tree
============================== ====================================================

``scripts/timing_units.py``::

  u_tick                       u_tick                            7      13.9
  u_released                   u_released                        7      39.3
  u_egress                     u_egress                         91      50.6
  port                         u_egress                          3      69.8
  u_pbw_pipe                   port                            184     161.7

Every item of the floorplan check passed; the 16 chains hold 267 or 268
flops and two slice chains each. The picture is ``doc/images/top_place.png``.

Not checked here
----------------

A trial global route of a top placed on the same floorplan left 5,111 tracks
of overflow, 1% of the die above capacity, in the spine beside the slices'
pins, where the spine's 11.88 um carry every east-west wire. A trial clock
tree gave 218 ps of skew. Neither was part of this run.
