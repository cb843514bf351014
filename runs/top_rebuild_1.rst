Top clean rebuild 1: the top as the committed files make it
==============================================================

Release run 1 was ``make signoff`` on commit 0e72b51 in a clean clone with an
empty build folder, started at 06:41 UTC on 2026-12-23. It was stopped at
07:05, when the top's release-bar run had just started, because the top that
the clean build made was not the top of the record. What it had done by
then:

- The slice's layout came out equal byte for byte to the build of Slice
  sign-off 4 (``6_final.def`` compared with ``cmp``), and ``signoff run
  signoff/ambr_slice.toml -j 8 --release`` gave, in 17 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ambr_slice: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

  (``lock`` is not applicable in a clone that has no lock to compare with, as
  in CI.)
- The ECO slice came out equal byte for byte too: its synthesized netlist,
  its final DEF and its three timing views.
- The top's synthesis gave 13,313 cells by sign-off's count, against the
  record's 13,240, and the top's layout, budget repair included, ended with
  setup +95.6 ps at SS and hold +6.9 ps at FF by the flow's own report,
  against +141.7 ps and +3.4 ps in Top sign-off 3.

Cause
-----

The top's synthesis reads the slice's slow timing view. The list of input
hashes that the build of Top sign-off 3 kept beside the top's netlist names a
slow view of the slice (``d252e387...``) other than the one of the final
slice (``e5e72790...``, equal in both builds): the top of Top route 3 was
synthesized before the final slice's views were written, and its later
stages were made from that netlist without ``make synth-top`` being called
again. ``make layout`` calls every stage in order, so a clean build
synthesizes the top on the final slice's views. Top sign-off 3, ECO top
sign-off 1 and the measurements made on them therefore describe a layout
that the committed files no longer make; their figures stand for that
layout only. The slice's records are not touched: the clean build remakes
them exactly.

A release run compares each configuration's main figures with
``runs/signoff.csv`` to within 2% (a slack: 2% of the period, 22.2 ps). The
top's setup slack lies 51.2 ps from the record, so the top's release-bar run
would have failed on the record alone.

The record renewed from the clean build
---------------------------------------

The top's and the ECO top's rows of ``runs/signoff.csv`` were written again
from the clean build of commit 0e72b51, by runs of the groups that give the
recorded figures, with ``--record`` (``signoff help project``, section
record: with ``--only`` a run renews those checks' figures):

- ``signoff run signoff/ambr_top.toml --only
  size,placement,slack,exceptions,power,routing,bench --record -j 4``: 7
  checks passed, 14 figures written. Its power figure, 11.5 mW, left out the
  slices, whose power a top counts from each slice's own whole run, and that
  run was still going when this one started.
- ``signoff run signoff/ambr_top.toml --only power,macros,constrained
  --record -j 4``, after the slice's whole run had passed: 3 checks passed,
  power 514.9 mW with the slices and 24,370 timed endpoints written.
- ``signoff run signoff/ambr_slice_eco.toml -j 8`` on the clean build, a whole
  run, so that the ECO top's power and levels read the ECO slice's run there.
- ``signoff run signoff/ambr_top_eco.toml --only
  size,placement,slack,exceptions,routing,bench,constrained --record -j 4``,
  then ``--only power`` with ``--record``.

These are partial runs: none is a sign-off of the top, and the release run
that follows (run record Release 2) is the whole one.

================================ ====================== ======================
Figure (ambr_top)                Top sign-off 3         Clean build, 0e72b51
================================ ====================== ======================
synthesized cells                13,240                 13,313
placed cells                     22,017                 21,360
cell area                        3,123.2 um2            3,068.9 um2
wire length                      406,712 um             406,834 um
vias                             232,849                226,210
setup slack, func SS             +141.7 ps              +90.5 ps
setup slack, shift SS            +5,194.1 ps            +5,520.7 ps
hold slack, func SS              +22.9 ps               +27.1 ps
hold slack, FF (both modes)      +3.4 ps                +6.0 ps
power with the slices            514.9 mW               514.9 mW
hold buffers                     2,793                  2,022
route overflow before detailing  56 tracks on 55 edges  97 tracks on 94 edges
timed endpoints                  24,370                 24,370
================================ ====================== ======================

The ECO top, on the clean build, needed no change at the top again: its
setup, hold and check steps added, moved and resized no cell (setup 1.1 ps
over the port budgets' margin before repair, hold 7.0 ps at FF), and
``make check-eco-top-frozen`` found its DEF equal to the clean frozen top's.

==================================== ===================== =====================
Figure (ambr_top_eco)                ECO top sign-off 1    Clean build, 0e72b51
==================================== ===================== =====================
synthesized cells                    13,240                13,313
cell area                            3,123.2 um2           3,068.9 um2
wire length                          406,712 um            406,834 um
setup slack, func SS                 +141.7 ps             +90.5 ps
hold slack, FF                       +3.4 ps               +6.0 ps
power with the ECO slices            514.9 mW              514.9 mW
==================================== ===================== =====================

The ECO slice's whole run on the clean build gave::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ambr_slice_eco: 29 passed; not applicable: lock, antenna,
  rebuilt, levels, faults

and the ECO top's partial runs passed their 8 checks (placement, size,
slack, bench, routing, exceptions, constrained, power).
