Release timing 1: the restated bound and the top bench's check
==============================================================

The specification, section Timing wheel, bounds a waiting session's first
dequeue at ``out_data``: with ``out_ready`` high it leaves within B cycles of
the slice's tick at which the session falls due, or within G cycles of the
last descriptor that its slice released after that tick, whichever is later.
Release 2.0 stated B = G = 24 cycles and said that a due session waits only
while its slice releases. Three cases break that with the slice releasing
nothing: sessions without tokens taken ahead of it in the same tick, a
resumed service that must end its open visit and switch bearer, and the
column's other slice ahead in the east merge. The top bench also checked a
weaker bound than the stated one: it started G only after the 24-cycle
point, so a slice that released nothing allowed 48 cycles.

Restated bound
--------------

B = 53 + 7 n + 2 p cycles from the slice's tick, G = B - 2 from its last
release after the tick, with n the sessions that the scheduler takes ahead
of it from the tick on, and p the other operations of the slice meanwhile
that release nothing. The specification's table gives each term with the
unit it comes from: take 2, load 3, dequeue 4, the top's column register and
skid 2, the end of an open visit 7, K + 1 = 4 grants of the column in the
east merge (32), writes issued in the 3 cycles before the tick 3, 7 for each
session taken ahead and 2 for each operation that releases nothing.

The check (commit 153ea2a, ``tb/ambr_top_tb.sv``, ``service_bound``,
``service_deadline`` and ``check_service_gaps``) fails a wait when its first
dequeue has not left by the later of (due cycle + B) and (the slice's last
release after the due cycle + G). The bench cannot see the slice's wheel
or issue, so it counts n and p from above: every other session of the slice
that the model does not know to be idle, or that has a pass in doubt, once
for each tick since the due tick, plus one for each SESSION_CONFIG write to
the slice since then; a refresh a tick, every access to the slice's window
since the due tick, and the slice's descriptors accepted after its last
release before the due tick, at most 10 more than those accepted since.

Run sessions gains three directed cases in every slice (commit 153ea2a):
ten sessions without tokens falling due with one that has them, which the
rotation takes last; a resumed visit whose deficit does not cover the head
packet, which ends and switches bearer; and slice 0 serving one session a
packet a tick while the other slices pass one descriptor a cycle.

Runs
----

Top bench of commit d84eabe on the RTL of commit 8181f9b, twelve runs,
seeds 1 to 10 with random register starts (``+verilator+seed+N
+verilator+rand+reset+2``), 120 runs, all BENCH PASS. Figures from each
run's "release timing" line, worst over the ten seeds:

==================  ========  ========  ======================  =====================  ==============
Run                 Held to   Held to   Longest wait from the   Longest gap after a    Least margin
                    due tick  B and G   due tick (its B)        release (its G)        to the bound
==================  ========  ========  ======================  =====================  ==============
init                80        80        23 cycles (69)          0                      46 cycles
reset               10        10        0                       0                      75 cycles
shaping             480       480       18 cycles (81)          0                      53 cycles
dense               1,242     1,206     42 cycles (125)         13 cycles (81)         68 cycles
hol,rewrite         270       270       24 cycles (59)          7 cycles (57)          44 cycles
sessions            46,320    45,520    46 cycles (147)         15 cycles (166)        30 cycles
==================  ========  ========  ======================  =====================  ==============

The other runs (workload, latency, fairness, axi, backpressure, held) hold
no wait to B and G: their sessions wait with a pass in doubt or at the
horizon, under back-pressure, or the run has no release-timing check.
No first dequeue passed B or G in any run.

The check seen to fail
----------------------

The same bench built with B fixed at 24 cycles and G at 22 (``service_bound``
returning 24, in a copy outside the repository) fails run sessions with 28
errors, in each of the three directed cases:

.. code-block:: text

   ERROR [60906] session 408 fell due at tick 817 and waits 25 cycles after it: over B = 24 cycles (10 sessions can be taken ahead) and G = 22 cycles after slice 5's last release (25 cycles ago)
   ERROR [65546] session 484 fell due at tick 844 and waits 25 cycles after it: over B = 24 cycles (0 sessions can be taken ahead) and G = 22 cycles after slice 7's last release (25 cycles ago)
   ERROR [69946] session 566 fell due at tick 867 and waits 25 cycles after it: over B = 24 cycles (0 sessions can be taken ahead) and G = 22 cycles after slice 0's last release (25 cycles ago)

Weaknesses
----------

- The bound is loose under traffic, since n and p are counted from above: in
  run dense B reaches 125 cycles against waits of at most 42, and the least
  margin over all runs is 30 cycles.
- Waits at the horizon or with a pass in doubt get no upper bound; run held
  has no release-timing check, and the runs with back-pressure check the
  lower bound only.
