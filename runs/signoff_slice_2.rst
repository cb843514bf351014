Slice sign-off 2
================

The second whole sign-off run of the slice, ``signoff run
signoff/ambr_slice.toml -j 8 --record``, on build c of the record Slice clock
tree, route and finish 2: the layout of commit f5dff51, with the scan_out
buffers and the hold repair on the scan enable's paths. The run took 15.7
minutes. Its figures are in ``runs/signoff.csv``.

Verdict
-------

``SIGNOFF OPEN``: 26 checks passed, and ``gatesim`` and ``mutants`` were
open on their pending rows. Every layout and timing check passed::

  PASS  electrical   13 of 13 items passed, 168 s
  PASS  slack        36 of 36 items passed, 173 s
  PASS  lvs          7 of 7 items passed, 208 s
  PASS  clocks       10 of 10 items passed, 431 s
  PASS  routing      6 of 6 items passed, 695 s
  OPEN  gatesim      22 of 24 items passed, 792 s
  PASS  drc          3 of 3 items passed, 820 s
  OPEN  mutants      1 of 2 items passed, 909 s
  PASS  ir           2 of 2 items passed, 928 s
  SIGNOFF OPEN ambr_slice (not signed off): 26 passed; open: mutants, gatesim

The gate-level item ``test=random`` fails from start state 2 on the
synthesized and the final netlist alike, and ``mutants`` reached 25 of 30
(85% asked). Neither depends on the layout. The random run's fault lay in
the bench's reference model, which was corrected after this run (record
Random run: a dequeue checked against a later pass), and its pending rows
were dropped.

============================== ============== ==============
Figure                         Sign-off 1     Sign-off 2
============================== ============== ==============
worst setup slack, func SS     +48.0 ps       +49.7 ps
worst hold slack, func FF      +7.9 ps        +9.0 ps
worst hold slack, shift FF     +2.1 ps        +8.6 ps
clock latency at SS            200.2 ps       211.1 ps
clock skew                     18.3 ps        20.3 ps
port register spread           9.5 ps         11.3 ps
clock slew at the registers    27.9 ps        28.3 ps
cell area                      5,463.6 um2    5,483.1 um2
utilization                    56.6%          56.8%
wire length                    225,709 um     226,822 um
router and DRC markers         0 and 0        0 and 0
static IR drop                 0.58%          0.58%
power                          62.9 mW        62.9 mW
============================== ============== ==============

Project measurements
--------------------

The project's own measurements of ``scripts/measure.mk`` on the same layout
and sign-off run, with ``MEASURE_DIR=build/lay_slice/measure``:

=============================== ==================================================
Target                          Result
=============================== ==================================================
``make measure-utilization``    start 53.9% (52.5 to 55.5), placed 56.8%: pass
``make measure-vt``             35,349 cells, SLVT 0.0% (limit 25%): pass
``make measure-clock-slice-SS`` 7,565 registers at 211.1 ps mean, 202.2 to
                                222.4 ps, spread 20.3 ps; 176 port registers
                                2.2 to 7.4 ps early of the mean: pass
``make measure-clock-slice-FF`` 123.3 ps mean, 115.0 to 134.3 ps, spread
                                19.3 ps; port registers 3.8 to 6.6 ps early: pass
``make measure-scan-slice``     4 chains of 1,891, 1,891, 1,891 and 1,892
                                flops hold all 7,565 scan flops: ``SCAN PASS``
=============================== ==================================================

The scan bench was seen to fail on a broken chain. In a copy of sign-off's
final netlist, the SI pin of ``u_issue.p2_q[12]`` was tied to 0 in place of
its chain link, and ``make measure-scan-slice
MEASURE_SLICE_FINAL=build/lay_slice/broken/final.v`` stopped with an error::

  scan: chain 0: FAIL, scan_out[0] never repeats scan_in[0] within 7565 flops
  scan: chain 1: 1891 flops, inverted
  %Fatal: scan_chain_check.sv:83: Assertion failed in ambr_slice_scan_tb.u_check.unnamedblk3: SCAN FAIL: 1 chains broken or flops off the chains

The scan bench took 3.8 minutes, most of it to build the netlist in Verilator.

Not checked here
----------------

Flat timing across both levels and the port budgets need the top's routed
layout. The SRAMs' timing rests on their typical view, so the slack at
their pins is an estimate.
