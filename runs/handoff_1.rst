Hand-off 1: the hand-off of release 1.0
=======================================

``make handoff`` and ``make handoff-check`` on the build of run record
Release 2 (``make signoff`` from a clean checkout of commit 73326e0), run on
2026-12-23 from a checkout of commit f76f34c with that build named on the
command line::

  make handoff BUILD=<Release 2's build>
  make handoff-check BUILD=<Release 2's build>
  make handoff-check-broken BUILD=<Release 2's build>

Commit f76f34c holds the design, constraints, flow and sign-off
configurations of commit 73326e0. It adds the hand-off's check and the
step ``abstract-top``, which writes the block's own LEF and a Liberty model
a corner from the final top, and which ``make handoff`` now runs first. That
step shares ``flow/write_views.tcl`` with the slice's views; the script
changed only to take the cell's name, and the slice's LEF and slow Liberty
that it writes from Release 2's routed slice equal the released ones byte
for byte (compared with ``cmp``). The manifest gives a built file the
commit of the checkout that gathered it (f76f34c), and a committed file
the last commit that changed it. Every built file except the top's LEF and
Liberty was made by Release 2 from commit 73326e0.

The manifest
------------

================================= ======= ============================================================= ================
File                              Commit  Run                                                           SHA-256, first 16
================================= ======= ============================================================= ================
ambr_top/ambr_top.gds             f76f34c make layout: budget-top with the slices merged in             fb15d9965b3f7b69
ambr_slice/ambr_slice.lef         f76f34c make layout: abstract-slice from the routed slice             9a818508f5b5b701
ambr_slice/ambr_slice_slow.lib    f76f34c make layout: abstract-slice from the routed slice             e5e727906835b90e
ambr_slice/ambr_slice_typical.lib f76f34c make layout: abstract-slice from the routed slice             f04b642bc1e0a004
ambr_slice/ambr_slice_fast.lib    f76f34c make layout: abstract-slice from the routed slice             6b180d057851b720
ambr_slice/ambr_slice.gds         f76f34c make layout: finish-slice                                     0ec54aca3074e028
ambr_top/ambr_top.lef             f76f34c make handoff: abstract-top from the final top                 c059838b96d2cdfe
ambr_top/ambr_top_slow.lib        f76f34c make handoff: abstract-top from the final top                 4efd2a74f18b04d7
ambr_top/ambr_top_typical.lib     f76f34c make handoff: abstract-top from the final top                 ff170486376990de
ambr_top/ambr_top_fast.lib        f76f34c make handoff: abstract-top from the final top                 2d2726ccf9b7a852
ambr_slice/ambr_slice.v           f76f34c make signoff: sign-off run of ambr_slice                      1bb5571b8ebbcede
ambr_top/ambr_top.v               f76f34c make signoff: sign-off run of ambr_top                        a9e4ae232669dfb7
ambr_slice/ambr_slice_FF.spef     f76f34c make signoff: sign-off run of ambr_slice                      cefed8cce18cbd54
ambr_slice/ambr_slice_SS.spef     f76f34c make signoff: sign-off run of ambr_slice                      cefed8cce18cbd54
ambr_slice/ambr_slice_TT.spef     f76f34c make signoff: sign-off run of ambr_slice                      cefed8cce18cbd54
ambr_top/ambr_top_FF.spef         f76f34c make signoff: sign-off run of ambr_top                        7afea4a575c8acbe
ambr_top/ambr_top_SS.spef         f76f34c make signoff: sign-off run of ambr_top                        7afea4a575c8acbe
ambr_top/ambr_top_TT.spef         f76f34c make signoff: sign-off run of ambr_top                        7afea4a575c8acbe
ambr_slice/ambr_slice.func.sdc    871df00 committed                                                     683392dad3db160d
ambr_slice/ambr_slice.shift.sdc   871df00 committed                                                     b011c7ed348e0a71
ambr_top/ambr_top.func.sdc        871df00 committed                                                     840335643cd078b1
ambr_top/ambr_top.shift.sdc       871df00 committed                                                     3c45303f2e5a8465
budgets/ambr_slice.toml           4bc0e83 committed: the slice's port budgets in its timing.port tables f7b85505961b674c
budgets/budget.log                f76f34c make measure-budget                                           7a125d4785cffcde
budgets/func_SS.ports.tsv         f76f34c make measure-flat                                             d4107b7d07b22bde
timing/flat_func_SS.log           f76f34c make measure-flat                                             9dcedbf39061dd85
timing/flat_func_FF.log           f76f34c make measure-flat                                             e5bb3a7f38dfa156
timing/flat_shift_SS.log          f76f34c make measure-flat                                             a78fb5bd9f423416
timing/flat_shift_FF.log          f76f34c make measure-flat                                             2b3f337ad594f12b
timing/flat_func_SS.paths.rpt     f76f34c make measure-flat                                             f6b1cf25009f4d95
timing/flat_func_FF.paths.rpt     f76f34c make measure-flat                                             c16122cea46aa028
timing/flat_shift_SS.paths.rpt    f76f34c make measure-flat                                             c353c7378427c441
timing/flat_shift_FF.paths.rpt    f76f34c make measure-flat                                             85d7a05cd0661b7e
eco/ambr_slice_eco.odb            f76f34c ECO layout of the late change                                 b0fde647eb89f1ec
eco/ambr_slice_eco.def            f76f34c ECO layout of the late change                                 c300dcac5e4dc2e1
eco/rtl.patch                     254f552 committed: the late change                                    e4d1232d8ef292c0
eco/bench.patch                   ba1943e committed: the late change                                    d5295fad5c5864c7
eco/specification.patch           ba1943e committed: the late change                                    0675e2ec85d98ddf
================================= ======= ============================================================= ================

The SS, TT and FF parasitics of each level are one file: the ASAP7 kit has
one set of interconnect rules, so sign-off extracts once and the corners
differ only in their cell libraries.

What each check found
---------------------

``make handoff-check`` (``scripts/handoff_check.py`` and
``scripts/handoff_read.tcl``) reads every view back once, one timing corner
a session, and writes ``build/handoff_check/handoff_check.txt``. It took 2
minutes 34 seconds at two threads. All 27 checks passed::

  handoff-check: 27 of 27 checks pass

================================ ============================================================
Check                            Result
================================ ============================================================
manifest                         38 of 38 checksums recomputed and equal; the eight committed
                                 files equal their committed copies
slice LEF                        size 106.272 x 144.72 um equals the routed DEF's die; 185
                                 signal and 2 supply pins with name, direction, use and all
                                 251 shapes (M5, M6) equal to the DEF's placed pins to 1 nm;
                                 M1 to M6 blocked over the whole die, where the DEF routes;
                                 M7, M8 and M9 free and unused
top LEF                          size 455.76 x 302.4 um equals the final DEF's die; 1,398
                                 signal and 2 supply pins, all 1,549 shapes (M4, M7, M9)
                                 equal to the DEF's; M1 to M9 blocked over the whole die
slice Liberty, slow              the top's netlist linked with it and the SS cell libraries,
                                 func SDC and SS SPEF: 21,368 instances linked, every slice
                                 pin of the 8 instances in the Liberty; setup +90.4 ps, hold
                                 +27.1 ps, 0 unconstrained endpoints; sign-off +90.45 and
                                 +27.07 ps
slice Liberty, typical           the same at TT: setup +210.7 ps, hold +15.1 ps; sign-off
                                 +210.71 and +15.12 ps
slice Liberty, fast              the same at FF: setup +276.7 ps, hold +6.0 ps; sign-off
                                 +276.72 and +5.98 ps
top Liberty, each corner         loads in a session of its own and links as one cell with
                                 the top netlist's ports and buses; its arcs are not
                                 compared with the top's timing
slice SPEF, each corner          35,973 nets onto the netlist's 36,018: no loaded net without
                                 parasitics, no SPEF net without a netlist net (45 drivers
                                 without a load have none)
top SPEF, each corner            22,753 nets onto 22,772: no loaded net without parasitics,
                                 no SPEF net without a netlist net (19 drivers without a load)
SDC, each mode and level         read on its level's netlist with no warning; clocks: slice
                                 func clk 1,111 ps, shift clk 10,000 ps; top func clk 1,111
                                 ps and axi_clk 2,222 ps, shift both 10,000 ps
GDS, top and slice               open in KLayout with one top cell each (ambr_top, ambr_slice)
                                 and the DEF's die as bounding box
ECO DEF                          reads back: design ambr_slice, the frozen slice's die, 81,373
                                 components as declared, 187 pins
flat timing reports              each mode and corner's log ends in pass, with setup and hold
                                 WNS, and its paths report holds max and min paths
budgets                          the budget log ends in pass; 1,448 slice port paths in the
                                 port table; 3 port tables in the slice's configuration
================================ ============================================================

Both LEFs, as the flow writes them, block the whole die on every layer they
use, the top's on M1 to M9 over its own M9 supply pins and the slice's on
M1 to M6 over its M6 supply pins. The check passes them, since the pins
are present with their shapes; a tool that will not connect a pin under an
obstruction of its own cell needs the obstruction cut back around the
pins, which the hand-off does not do.

Unchecked beyond their checksums: the ECO layout's database
(``eco/ambr_slice_eco.odb``), and the three patches of the late change,
which the check compares with their committed copies but does not apply.
The top's Liberty models are loaded and linked, but their timing arcs are
not compared with the top's sign-off.

The check fails on bad input
----------------------------

``make handoff-check-broken`` builds a copy of the hand-off with seven
views damaged and runs the checks of those views; it passes only if each
one fails. All seven failed, each on its own fault::

  FAIL manifest: 31 of 38 checksums recomputed and equal to the manifest's
        fail: budgets/budget.log: sha256 7a125d4785cffcde, manifest 0000000000000000
  FAIL lef_slice:    fail: 1 pins differ in shapes: tick
  FAIL liberty_fast: fail: u_slice0: the netlist connects 1 pins that the Liberty lacks: tick
  FAIL spef_ambr_slice_TT: fail: 1 loaded nets without parasitics: {cfg_req_addr[9]}
  FAIL spef_ambr_top_TT: fail: 1 loaded nets without parasitics: axi_clk
        [WARNING STA-1650] ... net no_such_net not found.
  FAIL sdc_ambr_top_shift: [WARNING STA-0366] port 'no_such_port' not found.
  FAIL gds_ambr_slice: fail: top cell ambr_top, DEF design ambr_slice
  handoff-check: pass: all 7 damaged checks failed

The manifest check also fails on the six other damaged files, whose
checksums no longer match.

A renamed pin in the slice's LEF stops every OpenROAD session that reads
the top before the check can report, so the damaged LEF moves one pin by a
pin step instead. A renamed pin in the fast Liberty also stops that
corner's timing session; the check counts a session that does not finish
as a failure, and reports the pin from the files as well.
