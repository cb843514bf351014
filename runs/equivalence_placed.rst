Equivalence of the placed slice
===============================

``make equivalence-slice-placed`` proves the netlist of the slice's placement
(``3_place.odb``) equal to the RTL. That netlist holds the scan flops, the
four stitched chains and the buffers and sizes of placement. The job holds
``scan_en`` at 0, as the functional mode does, and leaves the chain ends
(``scan_out``) off both sides, since the RTL ties them low. It starts from two
cycles of reset, like the job on the synthesized netlist.

The placement is that of this session's slice layout, from the synthesis of
commit 9d801de.

==============================================  ================  ========
Netlist                                         Verdict           Time
==============================================  ================  ========
placed slice, as written                        EQUIVALENT        20 s
the same with ``_06821_`` changed from          NOT-EQUIVALENT    7 min
AND2x2 to OR2x2
==============================================  ================  ========

Lines from the checker's log::

  Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0;
    the run starts from a reset, 2 ticks of clk: rst_n=0
  Verdict: NOT-EQUIVALENT (exit 1)

Not checked here: the routed netlist, and the shift mode, whose paths the
checker does not compare.
