ECO of the encapsulation overhead, RTL and benches
==================================================

The late change makes the bucket and the deficit charge ``length +
OVERHEAD[select]``. The frozen RTL stays as it is. The change is three
patches in ``eco/``, written by ``eco/make_patch.sh`` from a branch of
edits: ``rtl.patch`` (bucket, bearer unit, configuration unit, slice and
package), ``bench.patch`` (reference model, slice bench, top bench) and
``specification.patch``. ``make eco-source`` copies the tracked sources to
``build/eco/src`` and applies them, and ``make eco-bench`` runs both benches
there. This record gives the review's timing case, the checks of the new
tests, and the function checks of sign-off on the patched copy at commit
b9465af.

Cause and fix
-------------

The plan puts the adder in the stage ahead of the loop and assumes slack
there. ``eco/preloop_timing.tcl`` on the frozen slice's sign-off layout
(run Slice sign-off 2, SS parasitics) shows that this stage holds the
slice's worst path:

.. code-block:: text

   u_bucket.p2_refill_q*                 20 registers, worst slack    49.7 ps at u_bucket.p2_refill_q[18]$_DFF_P_/D
   u_bucket.p2_charge_q*                 16 registers, worst slack   578.9 ps at u_bucket.p2_charge_q[10]$_DFF_P_/D
   u_bucket.p2_burst_less_charge_q*      21 registers, worst slack    93.4 ps at u_bucket.p2_burst_less_charge_q[16]$_DFF_P_/D
   u_bqm.p2_word_q*                      64 registers, worst slack   289.4 ps at u_bqm.p2_word_q[45]$_DFF_P_/D
   u_bucket.p3_word_q*                   67 registers, worst slack    81.0 ps at u_bucket.p3_word_q[15]$_DFF_P_/D
   u_bqm.p3_word_q*                      64 registers, worst slack   115.8 ps at u_bqm.p3_word_q[26]$_DFF_P_/D
   u_bqm.p2_word_q[61]$_DFF_P_/D        slack   297.9 ps, arrival   961.0 ps
   u_bucket.p2_charge_q[10]$_DFF_P_/D   slack   578.9 ps, arrival   663.5 ps

The select arrives with the bearer word at 961 ps, and the read stage's
``burst - charge`` ends at 1,168 ps of a required 1,262 ps. An adder after
the select in series with that subtraction would miss by about 430 ps
(design review, case E-6). The patch therefore forms the four sums
``length + OVERHEAD[k]`` from the length, which arrives at 664 ps, lets the
select pick one, and registers the charge as before. The subtraction
``burst - charge`` moves beside the loop, from the registered burst and
charge, where it runs beside the loop's own sum and compare. These are
estimates from the frozen layout. The ECO layout's timing is the measure.

A synthesis of the patched slice, with the project's synthesis script at
2 threads into ``build/eco_try/synth_eco``, gives the estimate below. The
same script on the frozen RTL reproduces the frozen figures. The latest
path of the frozen slice ends in the read stage's burst-less-charge
register, and that of the patched slice in the wheel's divider.

============================== =========================== ===========================
Synthesis figure               Frozen RTL                  Patched RTL
============================== =========================== ===========================
cells                          32,069                      32,592 (+523, 1.6%)
registers                      7,565                       7,544 (-21)
area                           7,387.3 um2                 7,404.3 um2
clock met by (layout estimate) 18 ps                       19 ps
latest path ends in            the bucket's read stage     the wheel's divider
============================== =========================== ===========================

Half of the added cells fall in the wheel, whose RTL did not change, so a
whole synthesis moves cells well beyond the change itself. The ECO layout
must therefore place the change as a local edit to stay within 5% of the
slice's cells. The synthesized slice's pre-repair slack shows a path of
-1,516.8 ps into a register file's write address through one inverter with
a fanout of 64, which the frozen synthesis does not show; the layout
estimate above counts it as buffered.

The review also found that an adder reading the select from the read
stage's bearer word would take a stale select when a bearer write of the
same bearer is one stage ahead (case E-4). The bearer unit now forwards
that write's select.

The reference model charges length plus overhead. A descriptor in flight
while its overhead or select is written keeps both values, and the model
allows the difference when a level is read back. The share check counts
charges and its bound uses the largest charge of 16,638 bytes.

Checks of the new tests
-----------------------

The patched slice bench was built on the frozen RTL once, to see the new
run fail. Run test=overhead stopped after 104 errors, among them:

.. code-block:: text

   ERROR slice model: bucket charge, select 3: session 55 level 13462, expected 11422 (less at most 0 of charges in doubt)
   ERROR [4204] deficit charge, selects 0 to 3: session 60 release 31 from bearer 1, expected bearer 2
   ERROR [7623] largest charge in the deficit: session 62 release 1 from bearer 0, expected bearer 1
   ERROR slice model: session 60 released 42599 B over ticks 37..47, bound 42201 B (burst 8000, rate 3000 B/tick)

On the patched RTL the same run passes, and in it 9 of 12 packets that met
an overhead write took the old overhead and 3 the new one.

``make eco-source`` was also run once with a patch whose context line in
the bucket did not match. It stopped with ``Hunk #3 FAILED at 63`` and make
returned 2.

Sign-off's function checks
--------------------------

.. code-block:: sh

   make eco-source
   signoff run signoff/ambr_slice_eco.toml --only lock,design,bench,coverage,mutants -j 2 --out build/verif/eco_slice_1
   signoff run signoff/ambr_top_eco.toml --only lock,design,bench,coverage,mutants -j 2 --out build/verif/eco_top_1

================================ ======================= =======================
Figure                           Frozen                  ECO (commit b9465af)
================================ ======================= =======================
slice runs passing               12 of 12                12 of 12
slice enqueues, dequeues / kcyc  282, 268                282, 268
slice lines, branches covered    100%, 99.3%             100%, 99.3%
slice mutants, all               25 of 30 (miss)         25 of 30 (miss)
slice mutants, control           20 of 20                20 of 20
top runs passing                 12 of 12                12 of 12
top accepted, released / kcycle  1,000, 1,000            1,000, 1,000
top latency                      9 cycles                9 cycles
top lines, branches covered      100%, 99.1%             100%, 99.1%
top mutants, all                 27 of 30                27 of 30
top mutants, control             16 of 20                16 of 20
================================ ======================= =======================

The frozen figures are those of run record Mutant runs of the benches
(commit 76e387b), and for the top's throughput and latency those of run
record Top sign-off 1, fourth run. The slice run ended SIGNOFF FAIL on
mutants alone, and the top's SIGNOFF PARTIAL with its four groups passing.

The slice's five surviving mutants are those of the frozen bench (run record
Mutant runs of the benches, section Survivors): the scheduler's eligibility,
the store's dequeue read and the bearer copy's write enable. The top's draw
left 3 and 4 survivors, in the slices' issue, bucket and bearer buffer
logic. Neither draw put a mutant in the patched lines. The ECO's slice
therefore misses the mutant bar by one, as the frozen slice does. Better
slice tests on the frozen bench will be carried into the patch when it is
written again against them.

What was not run
----------------

* Equivalence, layout and timing of the patched RTL: the ECO layout builds
  them, and case E-6 stays open until it does. Only the synthesis estimate
  above was made.
* Gate-level simulation of the patched RTL.
* The patched top bench on the frozen RTL. Only the slice bench was seen to
  fail there.
* A mutant draw with another seed, which could place mutants in the patched
  lines.
