Hand-off 3: the hand-off of release 2.0
=======================================

``make handoff``, ``make handoff-check`` and ``make handoff-check-broken``
in the clone of run record Release 4 (commit 49222c5), on that run's build,
after its four sign-off runs and ``make measure`` had ended and while
``make measure-eco`` was still running (the hand-off reads none of that
step's output), 2026-12-24 from 10:20 to 10:22 UTC::

  make handoff
  make handoff-check
  make handoff-check-broken

``make handoff`` first runs ``abstract-top``, which writes the block's own
LEF and a Liberty model a corner from the final top, each corner in a
session of its own. It gathered 38 files; every built file comes from the
build of Release 4, and a committed file names the last commit that changed
it.

The manifest
------------

================================= ======= ============================================================= =================
File                              Commit  Run                                                           SHA-256, first 16
================================= ======= ============================================================= =================
ambr_top/ambr_top.gds             49222c5 make layout: budget-top with the slices merged in             51e44c0a503b8691
ambr_slice/ambr_slice.lef         49222c5 make layout: abstract-slice from the routed slice             ebdd45e79c91e115
ambr_slice/ambr_slice_slow.lib    49222c5 make layout: abstract-slice from the routed slice             d4441fa8efd5ba49
ambr_slice/ambr_slice_typical.lib 49222c5 make layout: abstract-slice from the routed slice             1e0f8dc94e8c211b
ambr_slice/ambr_slice_fast.lib    49222c5 make layout: abstract-slice from the routed slice             ccbd93c2e6ec1be9
ambr_slice/ambr_slice.gds         49222c5 make layout: finish-slice                                     ce72dca83a5c2627
ambr_top/ambr_top.lef             49222c5 make handoff: abstract-top from the final top                 7be5456ed17dcb4e
ambr_top/ambr_top_slow.lib        49222c5 make handoff: abstract-top from the final top                 4d589c741b3c9cbb
ambr_top/ambr_top_typical.lib     49222c5 make handoff: abstract-top from the final top                 27d93865e734dc28
ambr_top/ambr_top_fast.lib        49222c5 make handoff: abstract-top from the final top                 b582bd33d6a37d57
ambr_slice/ambr_slice.v           49222c5 make signoff: sign-off run of ambr_slice                      adad948b5a9a1199
ambr_top/ambr_top.v               49222c5 make signoff: sign-off run of ambr_top                        a2e1737f89756bf3
ambr_slice/ambr_slice_FF.spef     49222c5 make signoff: sign-off run of ambr_slice                      4e482dfe03636f15
ambr_slice/ambr_slice_SS.spef     49222c5 make signoff: sign-off run of ambr_slice                      4e482dfe03636f15
ambr_slice/ambr_slice_TT.spef     49222c5 make signoff: sign-off run of ambr_slice                      4e482dfe03636f15
ambr_top/ambr_top_FF.spef         49222c5 make signoff: sign-off run of ambr_top                        900e85be590c1c19
ambr_top/ambr_top_SS.spef         49222c5 make signoff: sign-off run of ambr_top                        900e85be590c1c19
ambr_top/ambr_top_TT.spef         49222c5 make signoff: sign-off run of ambr_top                        900e85be590c1c19
ambr_slice/ambr_slice.func.sdc    871df00 committed                                                     683392dad3db160d
ambr_slice/ambr_slice.shift.sdc   871df00 committed                                                     b011c7ed348e0a71
ambr_top/ambr_top.func.sdc        871df00 committed                                                     840335643cd078b1
ambr_top/ambr_top.shift.sdc       871df00 committed                                                     3c45303f2e5a8465
budgets/ambr_slice.toml           4bc0e83 committed: the slice's port budgets in its timing.port tables f7b85505961b674c
budgets/budget.log                49222c5 make measure-budget                                           270d8607f2f83229
budgets/func_SS.ports.tsv         49222c5 make measure-flat                                             88c10419d4901d4d
timing/flat_func_SS.log           49222c5 make measure-flat                                             82a2e94314e0e9d2
timing/flat_func_FF.log           49222c5 make measure-flat                                             de543567a641ddf1
timing/flat_shift_SS.log          49222c5 make measure-flat                                             a147f3e44228ab84
timing/flat_shift_FF.log          49222c5 make measure-flat                                             90700d12221be78d
timing/flat_func_SS.paths.rpt     49222c5 make measure-flat                                             6bfce2e222de533a
timing/flat_func_FF.paths.rpt     49222c5 make measure-flat                                             562c2bbb170bf215
timing/flat_shift_SS.paths.rpt    49222c5 make measure-flat                                             5f8112c07c55aa7e
timing/flat_shift_FF.paths.rpt    49222c5 make measure-flat                                             2ab304f02367b126
eco/ambr_slice_eco.odb            49222c5 ECO layout of the late change                                 f270338d3f545a6a
eco/ambr_slice_eco.def            49222c5 ECO layout of the late change                                 c5672285a2985961
eco/rtl.patch                     254f552 committed: the late change                                    e4d1232d8ef292c0
eco/bench.patch                   d7f7bb6 committed: the late change                                    05a41a6489efd42c
eco/specification.patch           ba1943e committed: the late change                                    0675e2ec85d98ddf
================================= ======= ============================================================= =================

What each check found
---------------------

``make handoff-check`` read every view back and wrote
``build/handoff_check/handoff_check.txt``::

  handoff-check: 27 of 27 checks pass

================================ ============================================================
Check                            Result
================================ ============================================================
manifest                         38 of 38 checksums recomputed and equal to the manifest's
lef_slice                        LEF 93.744 x 128.52 um equals the routed slice DEF's die;
                                 185 signal and 2 supply pins, every rectangle (244 shapes on
                                 M5 and M6) equal; M7 to M9 free
lef_top                          LEF 405.648 x 270.0 um equals the top DEF's die; 1,398
                                 signal and 2 supply pins, 1,532 shapes on M4, M7 and M9 equal
liberty_slow / typical / fast    the top netlist linked with each slice Liberty view (8 slices,
                                 185 pin bits each): setup +139.2 / +260.0 / +313.6 ps, hold
                                 +16.8 / +10.6 / +2.8 ps, 0 unconstrained ends, within 0.04 ps
                                 of sign-off's figures at SS, TT and FF
spef (6 files)                   every SPEF read onto its netlist with no loaded net left
                                 unannotated
sdc (4 files)                    each SDC read on its netlist without a warning
gds_ambr_top, gds_ambr_slice     top cell and box against the DEF
eco_def                          the ECO DEF read back
flat (4 modes and corners)       flat timing logs and paths present and read
budgets                          budget log, port table and slice budgets read
liberty_top_slow / typical /     the block's own models load; they are linked, not timed
fast
================================ ============================================================

``make handoff-check-broken`` damages a copy of seven views and runs their
checks on them. Each failed, as it must::

  handoff-check: damaged manifest: failed, as it must
  handoff-check: damaged lef_slice: failed, as it must
  handoff-check: damaged liberty_fast: failed, as it must
  handoff-check: damaged spef_ambr_slice_TT: failed, as it must
  handoff-check: damaged spef_ambr_top_TT: failed, as it must
  handoff-check: damaged sdc_ambr_top_shift: failed, as it must
  handoff-check: damaged gds_ambr_slice: failed, as it must
  handoff-check: pass: all 7 damaged checks failed

Views that failed: none. Checked only by checksum: the ECO database
(``eco/ambr_slice_eco.odb``) and the three patches, which equal their
committed copies and were not applied. The block's Liberty models are
loaded and linked but their arcs are not timed. As in Hand-off 2, the SS,
TT and FF SPEF of a level are one file, since ASAP7 has one set of
interconnect rules.
