Slice sign-off 4
================

The fourth whole sign-off run of the slice, ``signoff run
signoff/ambr_slice.toml -j 6 --record``, on the layout of Slice sign-off 2
(commit f5dff51, unchanged since the RTL freeze at 6ff51b2), with the limits
that hold the outline as a goal on ``die_area_um2`` and the benches of commit
1a4093c. The run took 26 minutes on a machine shared with other layout runs.

Verdict::

  SIGNOFF PASS ambr_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

This is the slice's first SIGNOFF PASS. The only item open in Slice sign-off
3, ``mutants``, passes with 26 of 30 drawn mutants and 20 of 20 in control
logic caught. The drr run's cadence check, derived in the specification,
section Throughput and latency, catches the scheduler mutant that only moved
the cycle of a dequeue (run record Mutant runs of the benches). The four
survivors left change no output in any cycle of the twelve runs.

An earlier run the same day at commit e533eca, with the benches of Slice
sign-off 3, ended SIGNOFF OPEN with 28 checks passing and ``mutants`` alone
open (25 of 30). It confirmed that the new outline goal passes
(``die_area_um2`` = 15,380 um2 against 15,370 to 15,390).

============================== ==============
Figure                         Value
============================== ==============
worst setup slack, func SS     +49.7 ps
worst hold slack, shift FF     +8.6 ps
enqueues, dequeues per kcycle  282, 268
cells after synthesis          32,062
die area                       15,380 um2
power                          62.9 mW
============================== ==============

Lines from the report::

  PASS  lvs          7 of 7 items passed, 194 s
  PASS  slack        36 of 36 items passed, 378 s
  PASS  gatesim      24 of 24 items passed, 1098 s
  PASS  drc          3 of 3 items passed, 1115 s
  PASS  ir           2 of 2 items passed, 1152 s
  PASS  mutants      2 of 2 items passed, 1237 s
  PASS  goals        4 of 4 items passed, 0 s

The figures in ``runs/signoff.csv`` did not change, since the layout is that
of run 2. ``levels`` has nothing to judge at the slice, which holds no
hardened block. The top's ``levels`` check reads this run.
