Flat timing across the levels
=============================

Superseded by run record Release 2 for its figures, which were measured on
an earlier top that the committed files no longer make. The method stands
and is the released ``make measure-flat`` and ``make measure-budget``.

``make measure-flat`` and ``make measure-budget`` on the top's layout of
commit 82e88a0 (Top sign-off 1, fourth run) and the slice's layout of Slice
sign-off 3, with each level's sign-off netlist and extracted parasitics.
sta reads both netlists, the top's SPEF, and the slice's SPEF once for each
of the eight instances (``read_spef -path``), one corner and one thread a
run. A run takes about 11 minutes, two of them to read the
netlists and parasitics.

Cause
-----

Flat hold at FF missed by 3.2 ps on 10 ``pb_in`` to first-stage paths in
both modes, while the top's sign-off passes the same paths by 7.2 ps::

  flat_timing: func_FF: hold WNS -3.2 ps, TNS -20.5 ps
  0.0    0.0   clock clk (rise edge)
  250.7  250.7   clock network delay (propagated)
  0.0  250.7 v input external delay
  ...
  -3.2   slack (VIOLATED)      pb_in[382] to u_pbw_pipe.first_q[382]

Port budgets at each level count from the mean clock arrival at that level's
registers (Liger-AMBR architecture, section Interfaces). The top's SDC sets
every port delay against ``at_mean_arrival clk``, which
returns the register nearest the mean clock arrival of the registers that
the timer holds. Sign-off reads the top with the slices as views, so that
mean is the top's own. Read flat, it takes in every register of both levels.
In sta, ``at_mean_arrival`` has no layout database to tell macros by, so
the slices' SRAMs come in too.

==================================== ========= =============================
Registers in the mean, FF            count     mean clock arrival (midway)
==================================== ========= =============================
top, clk                             4,198     281.5 ps
slices 0 to 7                        60,520    269.0 to 276.7 ps
SRAMs in the slices                  56        266.0 to 273.8 ps
all, as the SDC saw them read flat   64,774    272.8 ps
==================================== ========= =============================

The register nearest 272.8 ps was ``u_slice6/u_wheel.g_row[7].row_q[4]``,
a flop behind a wheel row's clock gate. The 250.7 ps in the path is that
pin's early arrival, not its midway one. ``at_mean_arrival`` ranks
registers by the midpoint of early and late arrival. The timer takes the reference pin's early
arrival for a ``-min`` delay and its late one for ``-max``, with no common
path credit against the capture clock.

============================== ============ ========== ========== ==========
Reference pin of clk, FF       where        early      late       midway
============================== ============ ========== ========== ==========
read flat, before              slice 6      250.7 ps   294.8 ps   272.8 ps
top's sign-off                 top egress   261.0 ps   302.0 ps   281.5 ps
read flat, after               top egress   261.0 ps   302.0 ps   281.5 ps
============================== ============ ========== ========== ==========

The earlier reference cost 10.3 ps, which is the gap between the sign-off's
+7.2 ps and the flat -3.2 ps. At SS the flat reference came 16.0 ps early
(392.0 ps against 408.0 ps), and flat hold read +13.6 ps on ``pb_in[382]``
where sign-off reads +27.9 ps at worst. It passed, so it went unnoticed.

``at_mean_arrival`` ranks each pin by its largest distance from the mean
over all loaded corners. With several corners loaded at once it would take
a pin near the mean at every corner, not the nearest at each. The script loads one
corner a run, as sign-off does, so this did not come into play. The
mean's population is wrong with one corner or several.

The script also kept a mean of its own for the ports table that
``budget_check.py`` reads. That mean took every register of the top, the 86
``axi_clk`` registers (249.0 ps at FF) with the 4,198 of ``clk``, so it read
280.8 ps in place of 281.5 ps at FF. The slack never used it.

Fix
---

``scripts/flat_timing.tcl`` keeps the clock out of the slices while it reads
the SDC. It disables timing on the pins inside each slice that its clock
port drives (one buffer input a slice), reads the SDC, and enables them again
before any timing. ``at_mean_arrival`` then sees the top's registers alone, as at
sign-off, and takes the same reference pin at both corners
(``u_egress.gen_column[2].u_column.gen_buffer[0].u_buffer.entry_q[134]`` at
FF, ``u_pbw_pipe.second_q[376]`` at SS). Timing then runs on both levels
with the slices' clock restored.

The script now also:

- writes the constraints as read (``MODE_CORNER.sdc``) and fails when a port
  delay counts from a clock port, or from a pin that is not a register of the
  top, or from one further from the top's mean of its clock than the nearest
  top register (0.1 ps allowed);
- takes the ports table's means from the registers of ``clk`` alone;
- fails on a missing section in the annotation report or in the paths report,
  on a register clock pin without a clock, and on a slice without an input or
  output port path;
- prints the worst setup and hold slack of each kind of path, by where it
  starts and ends (a port, the top or a slice), among the paths within 60 ps
  of the worst setup slack and 25 ps of the worst hold slack.

``scripts/budget_check.py`` reads one table for each corner (``make
measure-budget`` gives it SS and FF of the functional mode) and prints each
slice's inputs and outputs with the worst share of the top and of the slice.
It fails on any path over its share and on any table that it cannot read.

Before and after
----------------

Before is the measurement of Top sign-off 1 (``build/measure`` of that run).
After is this run, at commit af8f4ec, in ``build/measure/flat`` and
``build/measure/flat_*.log``. A first pass at commit 16e3b07 gave the same
figures; af8f4ec only adds the kinds of path from and to ports to the
listing below.

============ =========== =========== ============ ============ =======
Mode, corner setup       setup       hold before  hold after   verdict
             before      after                                 after
============ =========== =========== ============ ============ =======
func, SS     +49.7 ps    +49.7 ps    +13.6 ps     +27.1 ps     pass
func, FF     +271.4 ps   +264.3 ps   -3.2 ps      +7.2 ps      pass
shift, SS    +5,236.3 ps +5,225.7 ps +13.6 ps     +27.1 ps     pass
shift, FF    +5,995.0 ps +5,987.9 ps -3.2 ps      +7.2 ps      pass
============ =========== =========== ============ ============ =======

Every loaded net is annotated in all four runs (0 without parasitics), and
every one of the 64,860 register clock pins has a clock.

Hold by kind of path after the fix ("over" where no path of the kind lies
within 25 ps of the worst):

============== =========== =========== =========== ===========
Kind           func, SS    func, FF    shift, SS   shift, FF
============== =========== =========== =========== ===========
port to top    +27.9 ps    +7.2 ps     +27.9 ps    +7.2 ps
port to slice  over 52.1   over 32.2   over 52.1   over 32.2
top to top     +27.9 ps    +8.8 ps     +27.9 ps    +8.8 ps
top to slice   over 52.1   over 32.2   over 52.1   over 32.2
slice to top   over 52.1   +30.6 ps    over 52.1   +30.6 ps
slice to slice +27.1 ps    +9.0 ps     +27.1 ps    +9.0 ps
============== =========== =========== =========== ===========

No path to or from an output port, nor from port to port, comes within the
reach in any run.

Flat reading leaves the slice its hold. Inside the slices the worst hold is
the slice's own sign-off figure (Slice sign-off 3: +27.1 ps at SS and +9.0 ps
at FF in the functional mode). In the shift mode the slice's own worst,
+8.6 ps at FF, is on ``scan_en`` from its port; read flat, no path into a
slice from a port or from the top comes within 32.2 ps. On these layouts flat
reading costs the slice no hold.

The pass-through stages
-----------------------

Counted midway between early and late, both stages of the pass-through bus
sit at the top's mean. The hold checks of ``pb_in`` and ``pb_out`` compare a
late arrival with an early one, so they see the on-chip variation of the
whole tree at once.

================= ================= ================= =================
Figure            first stage       second stage      reference pin
================= ================= ================= =================
FF midway, mean   -0.5 ps           -0.3 ps           0.0 ps
FF midway, range  -7.2 to +5.8 ps   -6.3 to +5.4 ps
FF late, mean     +20.2 ps          +20.4 ps          +20.5 ps
FF late, worst    +27.0 ps          +26.7 ps
FF early, worst   -27.6 ps          -27.0 ps          -20.5 ps
SS midway, mean   -0.5 ps           -0.3 ps           0.0 ps
SS midway, range  -5.2 to +3.5 ps   -4.4 to +4.0 ps
SS late, mean     +32.5 ps          +32.7 ps          +32.9 ps
SS late, worst    +36.9 ps          +37.5 ps
SS early, worst   -38.5 ps          -37.8 ps          -32.9 ps
================= ================= ================= =================

Offsets are from the top's mean of ``clk``, 281.5 ps at FF and 440.9 ps at
SS. With 0 ps of minimum input delay, the input buffer and hold buffers of
each ``pb_in`` cover the first stage's late arrival less the reference's
early one, 40.9 ps on ``pb_in[382]`` at FF and up to 47.5 ps over all 576,
plus 8 ps of uncertainty and about 6 ps of library hold. The output side is
alike: the second stage's early arrival, down to 254.5 ps at FF, against the
reference's late 302.0 ps.

Budgets
-------

``make measure-budget`` after the fix::

  budget_check: func_SS: 70 port paths over their share: FAIL
  budget_check: func_FF: 0 port paths over their share: pass

======= ================== ================== ================== ==================
Corner  top, inputs        top, outputs       slice, inputs      slice, outputs
======= ================== ================== ================== ==================
SS      759.0 ps, 62 over  833.7 ps, 8 over   289.0 ps, 0 over   186.3 ps, 0 over
FF      403.0 ps, 0 over   468.8 ps, 0 over   175.3 ps, 0 over   91.5 ps, 0 over
======= ================== ================== ================== ==================

Each figure is the worst share on that side, against 722.1 ps for the top
and 388.8 ps for the slice. At SS the top's mean was right before the fix
too (``axi_clk`` and ``clk`` lie 0.4 ps apart there), so the 70 misses stand
as Top sign-off 1 found them: slices 3 and 7 at the far end of the
distribution and configuration buses, and ``out_valid`` and ``in_credit``
into the column merge and the ingress credits. They wait for the new top
layout.

Checks seen to fail
-------------------

Each changed script was run once on a bad input, and failed.

``flat_timing.tcl`` at FF with ``tests/cases/flat_clock_port.sdc``, whose
``pb_in`` delays count from the clock port, into ``build/broken/flat``::

  flat_timing: clock_port_FF: reference: 1152 port delays count from the clock port, not a register
  flat_timing: clock_port_FF: reference: no port delay counts from a register of clk
  flat_timing: clock_port_FF: hold WNS -246.4 ps, TNS -129674.2 ps
  flat_timing: clock_port_FF: FAIL

``flat_timing.tcl`` at FF with the slice's SPEF less one net (``*D_NET
*5000``, net ``_04969_``, dropped by awk into
``build/broken/ambr_slice_FF_one_net_less.spef``). Timing passed, the
annotation check did not::

  flat_timing: one_net_less_FF: 8 loaded nets without parasitics, of the report in build/broken/flat/one_net_less_FF.unannotated.txt
  flat_timing: one_net_less_FF: hold WNS 7.2 ps, TNS 0.0 ps
  flat_timing: one_net_less_FF: FAIL

``budget_check.py`` with ``tests/cases/budget_over.tsv`` (a top side over)
and ``tests/cases/budget_slice_over.tsv`` (a slice side over)::

  budget_check: budget_over: 1 port paths over their share: FAIL
  budget_check: budget_slice_over: 1 port paths over their share: FAIL

``make measure-budget`` itself fails on the SS table, as above.

What was not run
----------------

Only the functional mode's tables go to ``budget_check.py``: the shift mode
runs at 10 ns. The TT corner was not timed flat. ``make measure-clock``
was not run again: its arrivals do not depend on the SDC's reference, and its
port registers come from the paths' ends. No layout changed, so no sign-off
was run.
