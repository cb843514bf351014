Slice clock tree and route 1
============================

The placement of slice placement 1 carried on through the clock tree,
global and detailed route and the flow's final report, unchanged. The final
report's slack is on extracted parasitics at both corners in one session;
sign-off, one corner a session, was not run.

============================== ====================================================
Figure                         Value
============================== ====================================================
clock tree                     latency 213.5 to 229.8 ps, skew 16.3 ps, largest
                               slew at a register 48.9 ps
after the tree                 setup +20.0 ps, hold +8.0 ps; 556 hold and 129
                               other buffers
global route                   overflow 3 tracks, then 0 after repair; 294 mm of wire
detailed route                 0 markers
final report                   setup +25.1 ps, hold +8.4 ps, TNS 0
design area                    8,381 um2, 56% of the core
============================== ====================================================

Lines from the final report::

  finish report_tns
  tns max 0.00
  finish report_worst_slack
  worst slack max 25.11

Not checked here: sign-off's timing, DRC, LVS and IR checks, and hold at SS
and FF one corner at a time.
