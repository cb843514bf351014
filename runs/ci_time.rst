CI time
=======

The clean-clone run of ``.ci/run`` on commit 353c07b passed in 38.7 minutes,
against the 20 minutes that the requirements aim at. Its steps ran one after
another. This record gives the time of each step before and after the change
of ``make test`` at commit 0faa96c, and the clean-clone run that followed.

Before
------

The run of commit 353c07b kept no time per step. The times below come from
its log, which prints the time of each sign-off group, and from the file
times of its build folder. Steps ran in this order, each on its own:

============================== ======== ======== ======= =========================
Step                           Start    End      Time    Threads
============================== ======== ======== ======= =========================
benches of the slice           17:36:55 17:39:20 145 s   8 to build, 1 to run
benches of the top             17:39:20 17:41:08 108 s   8 to build, 1 to run
four-state runs, broken copy   17:41:08 17:41:12 4 s     2
function checks, slice         17:41:12 17:46:26 314 s   4
function checks, top           17:46:27 18:10:14 1427 s  4
synthesis, slice               18:10:14 18:10:26 12 s    4
equivalence, synthesized slice 18:10:26 18:10:42 16 s    1
placement, slice               18:10:42 18:11:20 38 s    8
equivalence, placed slice      18:11:20 18:11:37 17 s    1
clock tree and views, slice    18:11:37 18:12:13 36 s    8
synthesis, top                 18:12:13 18:12:16 3 s     4
early checks, slice            18:12:16 18:14:49 153 s   4
early checks, top              18:14:49 18:15:36 47 s    4
total                          17:36:54 18:15:36 2322 s
============================== ======== ======== ======= =========================

Two steps did work that another step does again:

- ``make bench`` built and ran every bench run of both levels. Sign-off's
  bench group builds the same benches and runs the same runs (77 s and
  100 s), and the mutant group runs them again on its own build.
- The synthesized slice was proved equal to its RTL, and then the placed
  slice. The proof of the placed netlist covers synthesis as well, and it is
  the one that the requirements name for CI.

Synthesis ran once per level. Nothing was synthesized twice.

The change
----------

``make test`` now runs its steps side by side with ``make -k -j``. Each step
waits only for the steps whose output it reads:

- the function checks of the top and of the slice, and the four-state runs,
  start at once;
- the slice's synthesis, placement with the floorplan check, the proof of
  the placed netlist, the slice's views, the top's synthesis on them and the
  early checks of both levels follow one another as their inputs need.

The benches run only inside sign-off, and the proof of the synthesized
slice is left to ``make equivalence-slice`` outside CI. Each step writes its
log to ``build/ci/logs`` and a line of step, start, end, seconds and result to
``build/ci/times.tsv``. ``make test`` prints that table and a closing line of
steps passed and failed. The four-state runs now build the bench's clock-gate
model themselves. They had found it only because ``make bench`` ran first.

The threads follow the machine's 15 cores: 10 to the top's function checks,
3 to the slice's and 2 to each implementation step.

After
-----

A clone of branch ``ci-handoff`` at commit a0b88b7, in a folder outside the
repositories, with an empty home folder, ran ``.ci/run`` and passed::

  ci: times of the steps (UTC, seconds)
    ci-fourstate           21:38:15  21:38:18      3 s  pass
    ci-synth-slice         21:38:15  21:38:35     20 s  pass
    ci-function-slice      21:38:15  21:53:46    931 s  pass
    ci-function-top        21:38:15  22:04:50   1595 s  pass
    ci-place-slice         21:38:35  21:40:04     89 s  pass
    ci-equivalence-slice   21:40:04  21:40:43     39 s  pass
    ci-views-slice         21:40:04  21:41:26     82 s  pass
    ci-early-slice         21:40:04  21:50:29    625 s  pass
    ci-synth-top           21:41:26  21:41:30      4 s  pass
    ci-early-top           21:41:30  21:43:22    112 s  pass
  test: 10 passed, 0 failed
  real	26m36.760s

The machine was not CI's alone during this run. Other layout, sign-off and
timing jobs kept the load average between 17 and 25 on the 15 cores, so
every step ran slower than it would on an idle machine. The slice's early
checks took 625 s at 2 threads against 153 s at 4 before, and the slice's
function checks 931 s against 314 s.

=============================== ========== ==========
Figure                          Before     After
=============================== ========== ==========
whole run                       38.7 min   26.6 min
top's function checks           1427 s     1595 s
everything else, on the path    895 s      2 s
benches run outside sign-off    253 s      none
=============================== ========== ==========

What is left
------------

The run now lasts as long as the top's function checks, and those last as
long as their mutant group. Its time splits as follows (file times of the
run after):

- reading the RTL, drawing the mutants and building the mutated bench:
  9 minutes (21:38 to 21:47). The bench's compile alone takes 3.5 minutes,
  and it runs on 4 threads whatever ``-j`` sign-off gets.
- the 50 mutants: 17.5 minutes (21:47 to 22:05). Each mutant first gets a
  proof attempt of up to 20 s of CPU time, then the bench runs until one
  fails. Sign-off keeps only a few of these going at once, so the group took
  18.5 minutes at ``-j 4`` and 17.5 minutes at ``-j 10``. More threads do not
  shorten it.

The runs themselves took 535 s of the 18.5 minutes before. Of them, the 12
mutants that hang cost 13 s each, and a surviving mutant runs all 12 bench
runs. Shorter bench runs would trim only that share. Sign-off's proof
attempts make up the rest, and the project has no setting for them.

So the run stays above 20 minutes. On an idle machine it would last about as
long as the top's function checks of the run before, 23.8 minutes (an
estimate). No check was
dropped: both levels still run lock, design, bench, coverage and mutants,
the four-state runs and the broken copy, the slice's placement with the
floorplan check, the proof of its placed netlist and the early checks of
both levels.

Not measured: a run on an idle machine. Only one clean-clone run was made
after the change.

Second rehearsal
----------------

A second clean clone, of commit ef2aebf, was run the same way (``.ci/run``
with an empty home folder) while the machine also ran flat timing and two
scan-flush builds, fewer jobs than during the first rehearsal. It passed all 10 steps in 925 s
(15.4 minutes), within the 20 minutes aimed at::

  test: 10 passed, 0 failed
  ci: make test ended at 00:49:30 after 925 s, exit 0

================================ ================= ==================
Step                             First rehearsal   Second rehearsal
================================ ================= ==================
function sign-off, top           1595 s            923 s
function sign-off, slice         931 s             476 s
early checks, slice / top        625 s / 112 s     299 s / 91 s
placement, slice                 89 s              76 s
views, slice                     82 s              69 s
equivalence, placed slice        39 s              25 s
synthesis, slice / top           20 s / 4 s        16 s / 5 s
four-state runs                  3 s               3 s
total                            1596 s (26.6 min) 925 s (15.4 min)
================================ ================= ==================

The top's function checks set the total in both. The first rehearsal's
estimate for an idle machine, 23.8 minutes, was too high: with fewer jobs
beside it, the top's function checks took 15.4 minutes. The machine's load
was not recorded in either rehearsal.

Third rehearsal
---------------

A clean clone of commit 6100763, which holds the top's scheduler checks
(run record Top scheduler checks) and the budget repair, ran ``.ci/run``
with an empty home folder while the machine also ran ``make measure-eco``
(flat timing and scan flushes, one thread each). It passed all 10 steps in
829 s (13.8 minutes)::

  ci-function-slice      04:51:56  04:58:25    389 s  pass
  ci-function-top        04:51:56  05:05:44    828 s  pass
  ci-early-slice         04:53:09  04:57:20    251 s  pass
  test: 10 passed, 0 failed
  ci: make test ended at 05:05:44 after 829 s, exit 0

The lock check was not applicable in the clone, which has no lock beside
it; CI compares the lock where there is one.

Fourth rehearsal: the wheel stored by session
---------------------------------------------

A clean clone of commit 9b5c08b (the release 2.0 RTL freeze and its first
pass), with the wheel comparison and its faulty copy as an eleventh step,
ran ``.ci/run`` with an empty home folder, niced, while a whole sign-off
run of the ECO top used 8 threads. It passed all 11 steps in 902 s (15.0
minutes)::

  ci-wheel-compare       04:14:24  04:15:13     49 s  pass
  ci-function-slice      04:14:24  04:19:35    311 s  pass
  ci-function-top        04:14:24  04:29:25    901 s  pass
  test: 11 passed, 0 failed
  ci: make test ended at 04:29:25 after 902 s, exit 0

The top's function checks remain the longest step. No rehearsal was made
on an idle machine for this commit.

Fifth rehearsal: the release commit of release 2.0
--------------------------------------------------

A clean clone of commit 49222c5, the commit of run record Release 4, ran
``.ci/run`` with an empty home folder, niced, while that release run
started beside it (the slice's sign-off run under the release bars and the
top's layout, 8 and 5 threads). It passed all 11 steps in 790 s (13.2
minutes)::

  ci-fourstate           08:45:06  08:45:10      4 s  pass
  ci-synth-slice         08:45:06  08:45:15      9 s  pass
  ci-wheel-compare       08:45:06  08:45:50     44 s  pass
  ci-function-slice      08:45:06  08:50:28    322 s  pass
  ci-function-top        08:45:06  08:58:14    788 s  pass
  ci-place-slice         08:45:15  08:45:57     42 s  pass
  ci-equivalence-slice   08:45:57  08:46:12     15 s  pass
  ci-views-slice         08:45:57  08:46:39     42 s  pass
  ci-early-slice         08:45:57  08:47:55    118 s  pass
  ci-synth-top           08:46:39  08:46:41      2 s  pass
  ci-early-top           08:46:41  08:47:31     50 s  pass
  test: 11 passed, 0 failed
  ci: make test ended at 08:58:14 after 790 s, exit 0

The top's function checks, whose bench grew to 44,608 cycles in run
sessions, remain the longest step.

Sixth rehearsal: the release commit of release 2.1
--------------------------------------------------

A clean clone of commit ed3a6ff, the commit of run record Release 5, ran
``.ci/run`` with an empty home folder, niced, while that release run
started beside it. It passed all 11 steps in 997 s (16.6 minutes)::

  ci-fourstate           00:27:48  00:27:50      2 s  pass
  ci-synth-slice         00:27:48  00:27:55      7 s  pass
  ci-wheel-compare       00:27:48  00:28:20     32 s  pass
  ci-function-slice      00:27:48  00:34:33    405 s  pass
  ci-function-top        00:27:48  00:44:24    996 s  pass
  ci-place-slice         00:27:55  00:28:25     30 s  pass
  ci-equivalence-slice   00:28:25  00:28:39     14 s  pass
  ci-views-slice         00:28:25  00:29:04     39 s  pass
  ci-early-slice         00:28:25  00:31:26    181 s  pass
  ci-synth-top           00:29:04  00:29:06      2 s  pass
  ci-early-top           00:29:06  00:30:06     60 s  pass
  test: 11 passed, 0 failed
  ci: make test ended at 00:44:24 after 997 s, exit 0

The rehearsal before it, of commit 0512592, failed one step,
``ci-fourstate``: each four-state run passed, but the top's run reset ended
its log with the simulator's summary of five warnings on loops of the new
bench code, after BENCH PASS, and the step reads the last line. Commit
ed3a6ff writes those loops another way. The top's function checks remain
the longest step; the top bench's twelve runs take 22.3 s of simulation.
