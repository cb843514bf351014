Hand-off 2: the hand-off of release 1.1
=======================================

``make handoff``, ``make handoff-check`` and ``make handoff-check-broken``
in the clone of run record Release 3 (commit e351763), on that run's build,
after its four sign-off runs and ``make measure`` had ended and while
``make measure-eco`` was still running (the hand-off reads none of that
step's output), 2026-12-24 from 00:00 UTC::

  make handoff
  make handoff-check
  make handoff-check-broken

``make handoff`` first runs ``abstract-top``, which writes the block's own
LEF and a Liberty model a corner from the final top, each corner in a
session of its own. It gathered 38 files; every built file comes from the
build of Release 3, and a committed file names the last commit that changed
it.

The manifest
------------

================================= ======= ============================================================= =================
File                              Commit  Run                                                           SHA-256, first 16
================================= ======= ============================================================= =================
ambr_top/ambr_top.gds             e351763 make layout: budget-top with the slices merged in             e551df1570b6c12c
ambr_slice/ambr_slice.lef         e351763 make layout: abstract-slice from the routed slice             9a818508f5b5b701
ambr_slice/ambr_slice_slow.lib    e351763 make layout: abstract-slice from the routed slice             e5e727906835b90e
ambr_slice/ambr_slice_typical.lib e351763 make layout: abstract-slice from the routed slice             f04b642bc1e0a004
ambr_slice/ambr_slice_fast.lib    e351763 make layout: abstract-slice from the routed slice             6b180d057851b720
ambr_slice/ambr_slice.gds         e351763 make layout: finish-slice                                     1180d9cd3f6504a9
ambr_top/ambr_top.lef             e351763 make handoff: abstract-top from the final top                 c059838b96d2cdfe
ambr_top/ambr_top_slow.lib        e351763 make handoff: abstract-top from the final top                 bb9ebbacd056010e
ambr_top/ambr_top_typical.lib     e351763 make handoff: abstract-top from the final top                 4d2ac77a95c80f87
ambr_top/ambr_top_fast.lib        e351763 make handoff: abstract-top from the final top                 dffd9ae7d85cceb9
ambr_slice/ambr_slice.v           e351763 make signoff: sign-off run of ambr_slice                      1bb5571b8ebbcede
ambr_top/ambr_top.v               e351763 make signoff: sign-off run of ambr_top                        e75f584a6914caba
ambr_slice/ambr_slice_FF.spef     e351763 make signoff: sign-off run of ambr_slice                      5c2f0de2ca17d35c
ambr_slice/ambr_slice_SS.spef     e351763 make signoff: sign-off run of ambr_slice                      5c2f0de2ca17d35c
ambr_slice/ambr_slice_TT.spef     e351763 make signoff: sign-off run of ambr_slice                      5c2f0de2ca17d35c
ambr_top/ambr_top_FF.spef         e351763 make signoff: sign-off run of ambr_top                        c3727be8d8e3cc98
ambr_top/ambr_top_SS.spef         e351763 make signoff: sign-off run of ambr_top                        c3727be8d8e3cc98
ambr_top/ambr_top_TT.spef         e351763 make signoff: sign-off run of ambr_top                        c3727be8d8e3cc98
ambr_slice/ambr_slice.func.sdc    871df00 committed                                                     683392dad3db160d
ambr_slice/ambr_slice.shift.sdc   871df00 committed                                                     b011c7ed348e0a71
ambr_top/ambr_top.func.sdc        871df00 committed                                                     840335643cd078b1
ambr_top/ambr_top.shift.sdc       871df00 committed                                                     3c45303f2e5a8465
budgets/ambr_slice.toml           4bc0e83 committed: the slice's port budgets in its timing.port tables f7b85505961b674c
budgets/budget.log                e351763 make measure-budget                                           b259ec0d2d4aa839
budgets/func_SS.ports.tsv         e351763 make measure-flat                                             24b0d35ccca24caa
timing/flat_func_SS.log           e351763 make measure-flat                                             ca59dae7ad7b628c
timing/flat_func_FF.log           e351763 make measure-flat                                             0fbf41711be8cd0d
timing/flat_shift_SS.log          e351763 make measure-flat                                             8876ad9147a67187
timing/flat_shift_FF.log          e351763 make measure-flat                                             104d78a4a053d697
timing/flat_func_SS.paths.rpt     e351763 make measure-flat                                             6bd8fb8c3a439514
timing/flat_func_FF.paths.rpt     e351763 make measure-flat                                             27808c3db7922c21
timing/flat_shift_SS.paths.rpt    e351763 make measure-flat                                             f10c096348ac3da4
timing/flat_shift_FF.paths.rpt    e351763 make measure-flat                                             afed9385724d244a
eco/ambr_slice_eco.odb            e351763 ECO layout of the late change                                 b0fde647eb89f1ec
eco/ambr_slice_eco.def            e351763 ECO layout of the late change                                 c300dcac5e4dc2e1
eco/rtl.patch                     254f552 committed: the late change                                    e4d1232d8ef292c0
eco/bench.patch                   ba1943e committed: the late change                                    d5295fad5c5864c7
eco/specification.patch           ba1943e committed: the late change                                    0675e2ec85d98ddf
================================= ======= ============================================================= =================

The slice's LEF, its three Liberty views and its sign-off netlist have the
checksums that run record Hand-off 1 gives for release 1.0: the slice is
release 1.0's. Its GDS and the SPEF files carry the date they were written,
so their checksums differ from release 1.0's.

What each check found
---------------------

``make handoff-check`` read every view back and wrote
``build/handoff_check/handoff_check.txt``::

  handoff-check: 27 of 27 checks pass

================================ ============================================================
Check                            Result
================================ ============================================================
manifest                         38 of 38 checksums recomputed and equal; the eight committed
                                 files equal their committed copies
slice LEF                        106.272 x 144.72 um equals the routed DEF's die; 185 signal
                                 and 2 supply pins, all 251 shapes (M5, M6) equal to the
                                 DEF's to 1 nm; M1 to M6 blocked over the whole die; M7, M8
                                 and M9 free and unused
top LEF                          455.76 x 302.4 um equals the final DEF's die; 1,398 signal
                                 and 2 supply pins, all 1,549 shapes (M4, M7, M9) equal to
                                 the DEF's; M1 to M9 blocked over the whole die
slice Liberty, slow              the top's netlist linked with it, SS cell libraries, func SDC
                                 and SS SPEF: 19,823 instances, every slice pin of the 8
                                 instances in the Liberty; setup +116.0 ps, hold +3.0 ps, 0
                                 unconstrained endpoints; sign-off +115.98 and +3.03 ps
slice Liberty, typical           setup +232.6 ps, hold +4.1 ps; sign-off +232.57 and +4.05 ps
slice Liberty, fast              setup +292.6 ps, hold +2.5 ps; sign-off +292.58 and +2.49 ps
top Liberty, each corner         loads in a session of its own and links as one cell with
                                 the top netlist's 31 ports and buses; its arcs are not
                                 compared with the top's timing
slice SPEF, each corner          35,973 nets onto the netlist's 36,018: no loaded net without
                                 parasitics (45 drivers without a load have none)
top SPEF, each corner            21,208 nets onto 21,227: no loaded net without parasitics
                                 (19 drivers without a load)
SDC, each mode and level         read on its level's netlist with no warning
GDS, top and slice               one top cell each (ambr_top, ambr_slice) and the DEF's die
                                 as bounding box
ECO DEF                          design ambr_slice, the frozen slice's die, 81,373
                                 components as declared, 187 pins
flat timing reports              each mode and corner's log ends in pass (func SS setup
                                 +49.7 ps, hold +3.0 ps; FF hold +2.5 ps)
budgets                          the budget log ends in pass; 1,448 slice port paths
================================ ============================================================

As in release 1.0, both LEFs block the whole die on every layer they use,
over their own supply pins too; a tool that will not connect a pin under an
obstruction of its own cell needs the obstruction cut back around the pins,
which the hand-off does not do. Unchecked beyond their checksums: the ECO
layout's database and the three patches of the late change (compared with
their committed copies, not applied). The top's Liberty models are loaded
and linked, but their arcs are not compared with the top's sign-off.

The check fails on bad input
----------------------------

``make handoff-check-broken`` damaged seven views of a copy and ran their
checks; each failed, as it must::

  handoff-check: damaged manifest: failed, as it must
  handoff-check: damaged lef_slice: failed, as it must
  handoff-check: damaged liberty_fast: failed, as it must
  handoff-check: damaged spef_ambr_slice_TT: failed, as it must
  handoff-check: damaged spef_ambr_top_TT: failed, as it must
  handoff-check: damaged sdc_ambr_top_shift: failed, as it must
  handoff-check: damaged gds_ambr_slice: failed, as it must
  handoff-check: pass: all 7 damaged checks failed
