Slice sign-off 1
================

The first whole sign-off run of the slice, ``signoff run
signoff/ambr_slice.toml -j 8 --record``, on the layout of commit 7764de1:
``make place-slice``, ``cts-slice``, ``route-slice`` and ``finish-slice`` at
8 threads on the netlist of ``make synth-slice`` (32,062 cells). The run took
19.6 minutes. Its figures are in ``runs/signoff.csv``.

Verdict
-------

``SIGNOFF FAIL``: 25 checks passed, ``electrical`` and ``gatesim`` failed,
and ``mutants`` was open on its pending row. Lines from the report::

  FAIL  electrical   12 of 13 items passed, 388 s
          fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  PASS  slack        36 of 36 items passed, 396 s
  PASS  clocks       10 of 10 items passed, 890 s
  PASS  routing      6 of 6 items passed, 901 s
  PASS  drc          3 of 3 items passed, 992 s
  PASS  ir           2 of 2 items passed, 1000 s
  FAIL  gatesim      20 of 22 items passed, 1084 s
          fail synth/test=random: fails from seed2: BENCH FAIL, after: ERROR slice model: cycle 1615: session 16 dequeued handle 198 at level -281 (negative)
          fail final/test=random: fails from seed2: BENCH FAIL, after: ERROR slice model: cycle 1615: session 16 dequeued handle 198 at level -281 (negative)
  OPEN  mutants      1 of 2 items passed, 1166 s

============================== ====================================================
Figure                         Value
============================== ====================================================
worst setup slack              +48.0 ps, functional mode at SS
worst hold slack               +7.9 ps functional at FF, +2.1 ps shift at FF
clock latency, skew            200.2 ps at SS, 18.3 ps; port registers within 9.5 ps
clock slew at the registers    27.9 ps at TT
utilization                    56.6% (5,463.6 um2 of cells, 2,889.2 um2 of SRAMs)
wire length                    225,709 um, M2 to M6, 0 router markers
DRC                            0 markers in judged rules
static IR drop                 0.58% (4.0 mV)
power                          62.9 mW, of which 55.6 mW in the SRAMs
============================== ====================================================

Causes and fixes
----------------

The RTL ties ``scan_out[3:0]`` low. The flow buffers every port before the
scan stitch, and it passed these four by, since a constant drives them. The
stitch then joined each port straight to its chain's last flop. The stitch
now puts a buffer of the flow's port-buffer cell at each such port
(``flow/hooks/scan_stitch.tcl``).

The random gate-level run fails from start state 2 alone. It fails on the
synthesized netlist as well as on the final one, at the same cycle with the
same model error, so its cause lies before layout. Both items are listed in
``signoff/pending``.

What followed
-------------

The slice was placed again with the new stitch. Its slack check then failed
in the shift mode, where the flow never timed ``scan_en``::

  fail hold/shift/FF: -0.003432 ns (at least 0), scan_en to u_ingress.input_data_q[34]$_DFF_P_/SE; 3 of 23495 endpoints miss

The flow's SDC holds ``scan_en`` at 0. Three input flops beside the port take
``scan_en`` through one buffer, and their clock comes 12 ps after the mean
arrival that the port delay counts from. The slice's hook after the tree now
repairs hold once more with ``scan_en`` free (``flow/ambr_slice/post_cts.tcl``),
which added 46 hold buffers. ``--only slack,electrical`` on the new layout
then passed both checks. The stitch fix is commit 49c2b0d and the shift hold
fix commit f5dff51 (builds b and c of the record Slice clock tree, route and
finish 2):

==================== ============== ============= ==============
Figure               Sign-off 1     Stitch fix    Shift hold fix
==================== ============== ============= ==============
port_buffers         fail (4 ports) pass          pass
setup, func SS       +48.0 ps       +52.2 ps      +49.7 ps
hold, func FF        +7.9 ps        +8.3 ps       +9.0 ps
hold, shift FF       +2.1 ps        -3.4 ps       +8.6 ps
==================== ============== ============= ==============
