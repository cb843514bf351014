Slice sign-off 3
================

The third whole sign-off run of the slice, ``signoff run
signoff/ambr_slice.toml -j 8 --record``, on the same layout as Slice sign-off
2 (commit f5dff51), with the benches and reference model of commit 5154ef4:
twelve slice runs, among them the dense run, and the model that counts passes
accepted and not yet released (run record Random run: a dequeue checked against a later pass). The run
took 17 minutes. Its figures in ``runs/signoff.csv`` are those of run 2, since
the layout did not change.

Verdict::

  SIGNOFF OPEN ambr_slice (not signed off): 27 passed; open: mutants;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

``gatesim``, which failed in run 1 and stood open in run 2 on the random run
from start state 2, passes: every run on the synthesized and the final
netlist, from three random starts and from all ones. ``mutants`` stays open
on its pending row, 25 of 30 caught against 26 asked (run record Mutant runs
of the benches).

============================== ==============
Figure                         Value
============================== ==============
worst setup slack, func SS     +49.7 ps
worst hold slack               +8.6 ps
enqueues, dequeues per kcycle  282, 268
cells after synthesis          32,062
power                          62.9 mW
============================== ==============

Lines from the report::

  PASS  equiv        6 of 6 items passed, 216 s
  PASS  lvs          7 of 7 items passed, 227 s
  PASS  bench        15 of 15 items passed, 592 s
  SIGNOFF OPEN ambr_slice (not signed off): 27 passed; open: mutants

Not checked here: the layout, which is that of run 2.
