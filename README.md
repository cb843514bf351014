# Liger-AMBR

Liger-AMBR is the downlink session AMBR shaper of a mobile user-plane gateway
chip. It takes packet descriptors, charges each session's token bucket, passes
a conforming descriptor at once, queues the rest per bearer, and releases them
by deficit round-robin at each session's aggregate maximum bit rate.

- Process and clock: ASAP7, 900 MHz (1.111 ns) core clock `clk`, 450 MHz
  `axi_clk` for the AXI4-Lite registers, 100 MHz scan shift.
- Levels: one top level `ambr_top` and eight hardened slices `ambr_slice`
  (`u_slice0` to `u_slice7`), each with 128 sessions, 4 bearers a session,
  512 descriptors and 7 SRAMs (56 in all).
- Source: SystemVerilog RTL, SDC constraints, OpenROAD-flow-scripts with Tcl
  hooks, Python for floorplan generation and timing triage.

![The routed top of release 1.0: eight slices with their SRAMs in two rows, the spine between them, the west and east strips, and the M7 pass-through drawn light](doc/images/top_final.png)

The routed top of release 1.0, as run record Release 2 built it from commit
73326e0 (`build/pnr/ambr_top/results/asap7/ambr_top/budget/6_final.def`),
drawn by `make pictures` on that run's build: eight slice outlines with
their SRAMs, the spine between the rows and the west and east strips, with
the 1,152 pass-through wires on M7 drawn light. `doc/images/slice_final.png`
is the slice of the same run, with the region kept for the late change.

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`. Its design, flow, sign-off
configurations and record are those of commit 73326e0. The commits between
that one and the tag change documents and run records, add the hand-off's
check, and add the step that writes the block's own LEF and Liberty for the
hand-off, which no sign-off run or layout reads. The commits after the tag
work toward release 1.1 (section below). It stands on
run record Release 2 (`runs/release_2.rst`): `make signoff` from a clean
checkout of commit 73326e0 with an empty build folder, on 2026-12-23 from
07:44 to 11:46 UTC (4 hours 2 minutes). Release 1.0 rebuilds from its commit
with `make signoff`, then `make handoff` and `make handoff-check`.

| Configuration | Verdict under the release bars | Checks passed | Open or failed |
|---|---|---|---|
| `ambr_slice` (frozen slice) | SIGNOFF PASS | 28 | none |
| `ambr_top` (frozen top) | SIGNOFF PASS, `levels` on the slice's run | 29 | none |
| `ambr_slice_eco` (the late change on the slice) | SIGNOFF PASS | 29 | none |
| `ambr_top_eco` (the top on the ECO slice) | SIGNOFF FAIL | 29 | `frozen`, a `tool:` row |

The frozen slice, the frozen top and the ECO slice are signed off. The ECO
top is not. It needs no change at the top, so its DEF equals its frozen
start byte for byte, and the sign-off command refuses such a start as "the
final layout itself"; under the release bars that open item fails the run.
`make check-eco-top-frozen` stands in (the ECO top's DEF equals the frozen
top's, so pins, outline and logic are kept) and passed in the same run. Every
project measurement passed for the frozen design (`make measure`) and the
ECO (`make measure-eco`), and so did the four-state reset runs.

These goals are not met in release 1.0:

| Goal | Release 1.0 (Release 2) | Best figure so far |
|---|---|---|
| the top starts detailed routing with no global-route overflow | 97 tracks on 94 gcell edges (99 at the first global route); the detailed route ends with 0 markers | none at the first route or at the start of detailed routing, on the layout toward release 1.1, not yet signed off (run record Top route 7) |
| the top's own static drop within its 2% share (specification, section IR drop) | 15.69 mV, 2.24%, at `u_slice2` on VDD and 15.12 mV, 2.16%, at `u_slice4` on VSS; both levels added stay within 3% | 1.70% on VDD and 1.61% on VSS, on the layout toward release 1.1, not yet signed off (run records Top route 6 and Top route 7) |
| the ECO top signed off | SIGNOFF FAIL on its `tool:` row alone | as released |

The hand-off of this run holds 38 files (GDS, LEF and Liberty of the slice
and of the block, both netlists, SPEF of each corner, SDC of each mode, port
budgets, flat timing reports, the ECO's database and patches). `make
handoff-check` read every view back and passed all 27 checks; the ECO's
database and patches are checked only by checksum, and the block's Liberty
models are loaded but not timed. Its damaged copy failed each of the 7
damaged checks (run record Hand-off 1, `runs/handoff_1.rst`).

RTL freeze: the RTL has not changed since commit 6ff51b2, and both levels of
release 1.0 are built from it. The late change is an ECO on that frozen
design: its RTL, bench and specification changes are patches in `eco/` that
make applies to a copy, and its layout is a scripted stage on the frozen
routed slice (run records ECO of the encapsulation overhead and Slice ECO 1).

### Targets and measured figures

Every figure below comes from run record Release 2: from the four sign-off
runs (`build/signoff/<configuration>/report.json` and reports), from `make
measure` and `make measure-eco`, and from the layout's own logs, all of the
same build. The frozen column is `ambr_slice` and `ambr_top`, the ECO column
`ambr_slice_eco` and `ambr_top_eco`.

| Target (requirements) | Frozen design | ECO | Source in Release 2 |
|---|---|---|---|
| 1 enqueue and 1 dequeue every 4 cycles per slice (250 per kcycle) | 282 and 268 per kcycle | 282 and 268 | slice runs, bench |
| 1,000 accepted and 1,000 released per kcycle at the top | 1,000 and 1,000 | 1,000 and 1,000 | top runs, bench |
| latency at most 10 cycles | 9 cycles | 9 cycles | top runs, bench |
| 900 MHz, setup at SS, slice | +49.7 ps | +11.8 ps | slice runs, slack |
| hold at SS and FF, both modes, slice | +21.4 ps at SS (shift), +8.6 ps at FF (shift) | +18.7 ps at SS (shift), +8.3 ps at FF | slice runs, slack |
| 900 MHz, setup at SS, top (slices as views) | +90.5 ps | +90.5 ps | top runs, slack |
| hold at SS and FF, both modes, top | +27.1 ps at SS, +6.0 ps at FF | +27.1 ps at SS, +6.0 ps at FF | top runs, slack |
| flat timing across the levels, SS and FF, both modes | setup +49.7 ps at SS; hold +27.1 ps at SS, +6.0 ps at FF; every net annotated | setup +11.8 ps at SS; hold +26.1 ps at SS, +6.0 ps at FF | `make measure-flat`, `make measure-eco` |
| slice port budget: top 65% (722.1 ps), slice 35% (388.8 ps) | 0 of 1,448 paths over at SS and FF; worst top side 700.5 ps (`u_slice7` `cfg_req_wdata[27]`), worst slice side 296.4 ps | 0 of 1,448 over; worst top side 700.5 ps, worst slice side 296.2 ps | `make measure-budget`, `make measure-eco` |
| DRC, LVS | 0 markers beyond the stock block's rules, LVS pass, both levels | the same | all four runs, drc and lvs |
| static IR drop within 3% per rail, both levels added | 2.81% on VDD (`u_slice2`: top 15.69 mV, slice 4.01 mV), 2.74% on VSS (`u_slice4`) | 2.81% on VDD, as frozen | `make measure-ir`, `make measure-eco` |
| IR shares: top 2%, slice 1% (specification, section IR drop) | top 2.24% on VDD (15.69 mV) and 2.16% on VSS (15.12 mV), **over its share**; slice 0.58% (4.03 mV) | top 2.24%, slice 0.58% | top and slice runs, ir; `make measure-ir` |
| top's port registers within 5% (55.6 ps) of their mean; slices' registers at the top's mean | port registers -11.7 to +6.1 ps at SS, -8.5 to +5.9 ps at FF; slices' registers -11.9 to -3.3 ps at SS, -7.2 to +6.5 ps at FF; clock skew 19.1 ps | slices' registers -11.6 to -3.1 ps at SS, -7.0 to +6.7 ps at FF | `make measure-clock`, `make measure-eco`, top runs |
| `clk` and `axi_clk` balanced from one source | `axi_clk` 6.4 ps before `clk` at SS (426.9 and 433.3 ps), 3.4 ps after it at FF (264.6 and 261.2 ps) | the same | `make measure-clock` |
| spine and gaps at most 12 um | 10 channels (spine 11.88 um, gaps 3.456 um); at most 472 nets cross a spine cut of 689 tracks | the same layout | `make measure-channels` |
| global-route overflow before detailed routing: none | slice 0; top 97 tracks, **not met** | slice: the ECO reroutes in place; top as frozen | layout logs (`5_1_grt.log`, `5_2_route.log`) |
| slice outline from 54% utilization, fixed at RTL freeze | 53.9% at the start; 106.272 x 144.72 um | outline and pins kept | `make measure-utilization`; ECO slice run, frozen |
| die about 1.5:1 | 455.76 x 302.4 um (1.51:1) | kept | top run, layout |
| SLVT at most 25% of the cells at each level | 0% of 35,349 slice and 21,360 top cells | 1.4% of 35,602 ECO slice cells; 0% at the top | `make measure-vt`, `make measure-eco` |
| full scan: 4 chains per slice, 16 at the top | slice: 4 chains hold all 7,565 flops; top: 16 chains through both levels hold all 64,804; both flushes pass | 7,544 and 64,636 flops; both flushes pass | `make measure-scan`, `make measure-eco` |
| mutants: 26 of 30, and 14 of 20 in control logic | slice 26 of 30, 20 of 20; top 27 of 30, 16 of 20 | the same | all four runs, mutants |
| coverage 90% of lines and branches | slice 100% and 99.3%; top 99.5% and 98.7% | slice 100% and 99.3%; top 99.5% and 98.7% | all four runs, coverage |
| ECO: at most 5% of the slice's cells moved or resized | - | 504 (484 resized, 20 moved) against the goal of 1,758; 425 added, 172 removed, 1,939 nets rerouted; SRAMs in place | ECO slice run, goals; `make check-sram-placement` |
| 24,000 cells per slice, 15,000 of the top's own (plan) | after synthesis 32,062 and 13,313; in the routed netlist 35,349 and 21,360 | 32,585 after synthesis, 35,602 routed | slice and top runs |
| power (no target) | 62.9 mW per slice; 514.9 mW for the block with its slices | 62.9 mW; 514.9 mW | slice and top runs, power |

Cell counts: "after synthesis" is the sign-off command's count of the
synthesized netlist (logic cells and registers, without SRAMs). "In the
routed netlist" is its count of standard cells in the final netlist, which
leaves out the SRAMs, tap cells and fill: the slice's routed DEF holds in
addition 1,802 taps and 43,796 fill and decap cells, the top's 4,762 taps
and 36,314 fill and decap cells. The ECO goal of 1,758 cells is 5% of
35,163, a placed count that an earlier sign-off gave for the same frozen
slice and that this release cannot reproduce; 5% of 35,349 is 1,767, so the
goal is the stricter by 9 cells.

The slice is 34% above the plan's 24,000 cells: no legal wheel size reaches
it (run record Trial synthesis and the wheel size, `runs/synthesis.rst`).
SRAM timing rests on the SRAMs' typical view, and the top's sign-off reads
the slices as views, so those slacks are estimates.

### Closed

- RTL of every unit at full size: 128 sessions, 512 descriptors, 576 bits of
  pass-through, 56 SRAMs, scan ports and clock gates.
- Both benches pass, 12 runs each, with the reference model as scoreboard.
  Every design-review finding DR-1 to DR-9, the six cases of the second
  review and the six ECO cases E-1 to E-6 have a run or a check
  (`doc/design_review.rst`).
- The frozen slice and the frozen top: SIGNOFF PASS under the release bars
  from a clean checkout (Release 2), mutants included, with hold repaired on
  extracted wires only (2,022 hold buffers at the top) and `axi_clk`'s trunk
  built as a copy of `clk`'s.
- Flat timing across the levels passes at SS and FF in both modes, every
  net annotated (Release 2; method in run record Flat timing across the
  levels).
- The slice port budgets: a scripted repair stage on the routed top gives
  each slice pin the top's 65% as a constraint; no path is over at SS or FF
  (Release 2; method in run record Top budget repair 1). DR-10 is closed.
- The top's scheduler checks: the top's reference model checks levels,
  shares and each slice's release order, with the conformance tolerance
  derived in the specification (section AMBR conformance) from the delay
  between charge and `out_data`: 85 cycles, 1 to 6 ticks by tick period
  (run record Top scheduler checks).
- The late change: patches of the RTL, bench and specification in `eco/`,
  its review, benches passing at both levels, and the ECO layout on the
  frozen slice with 504 cells moved or resized, equivalence of its netlist
  with the patched RTL, and its SRAMs in place (`make check-sram-placement`).
  The ECO slice: SIGNOFF PASS under the release bars (Release 2).
- Four-state reset runs of both levels (`make fourstate`); the broken-copy
  check passes only on an unknown output.
- CI from a clean clone in 13.8 minutes, from 38.7 (run record CI time).
- Hand-off views with a manifest (`make handoff`), each view read back by
  `make handoff-check` (run record Hand-off 1), and the integration notes
  (`doc/integration.rst`).

### Open

| Item | State | Where |
|---|---|---|
| ECO top, frozen check | sign-off refuses an unchanged layout as its own start; `make check-eco-top-frozen` stands in and fails on a moved component | `signoff/pending` (`ambr_top_eco:frozen`) |
| ECO top signed off | Release 2: SIGNOFF FAIL on the frozen tool row alone | `runs/release_2.rst` |
| global-route overflow at the top | release 1.0 starts detailed routing with 97 tracks of overflow, against the rule of none; its detailed route ends with no marker. A trial floorplan and grid took it to 1 track and was not signed off | run records Release 2, Top global route 4, Top route 4 |
| the top's own IR drop | 2.24% on VDD (15.69 mV) and 2.16% on VSS (15.12 mV) against its 2% share; both levels added 2.81%, within 3% | run record Release 2 |

### Known weaknesses

- The slice meets its mutant bar with no margin: four survivors change no
  output in any cycle of the twelve runs and stay in this draw.
- The top's scheduler checks hold only sure passes to the release order,
  and skip the level check on sessions configured after their first tick;
  in the workload and fairness runs only 64 and 20 passes are
  order-checked. The delay of 85 cycles rests on an argument, not a proof
  (run record Top scheduler checks). With the checks on, two bearer-bank
  busy conditions are no longer reached: top branch coverage 98.7%.
- The budget repair's margin of 15 ps was set once and not varied; it
  resized cells only, so the far columns' wires still run through small
  buffers (run record Top budget repair 1).
- `axi_clk` and `clk` are balanced to 6.4 ps at SS and 3.4 ps at FF, not
  equal.
- The ECO closes setup with SLVT cells: synthesis shares one adder behind the
  overhead select, so the late select runs through five full adders (Slice
  ECO 1).
- The ASAP7 kit has one set of interconnect rules, so the SPEF of SS, TT
  and FF are one extraction and the corners differ only in their cell
  libraries: wire delay has no slow or fast corner of its own.
- The top's placement anchors find registers by name patterns in the
  synthesized netlist; a renamed register empties its group, which stops the
  flow.

### Records replaced by Release 2

Top sign-off 3, ECO top sign-off 1 and the measurements made on them
describe a top whose netlist came from slice views older than the final
ones, so the committed files no longer make that top (run record Top clean
rebuild 1). Each of those records says so at its start, and `runs/runs.csv`
marks its rows. Release 2 replaces them.

## Toward release 1.1: the top's floorplan and grid

The commits after release 1.0 change the top's layout only; the slices,
their views and the ECO slice are release 1.0's, and so are the top's
outline and pins. They are not signed off as a whole yet: the layout that
they make was checked by partial sign-off runs (placement, parasitics,
electrical, slack, routing, clocks, ir, all passing) and the project's
measurements (run records Top route 6 and Top route 7). The top's and the
ECO top's rows of `runs/signoff.csv` were written again from that layout by
partial `--record` runs (run record Top route 7); the release run of 1.1
is the whole sign-off. Release 1.0 rebuilds from its tag.

| Figure | Release 1.0 (Release 2) | Top route 6 | Top route 7 (this commit's layout) |
|---|---|---|---|
| global-route overflow, first route / detailed routing start | 99 / 105 tracks | 2 / 1 tracks | 0 / 0 |
| hold buffers | 2,022 | 995 | 725 |
| top's own drop, VDD / VSS (share 2%) | 2.24% / 2.16% | 1.70% / 1.61% | 1.70% / 1.61% |
| both levels added (limit 3%) | 2.81% | 2.27% | 2.27% |
| setup at SS | +90.5 ps | +141.4 ps | +116.0 ps |
| hold at SS / FF | +27.1 / +6.0 ps | +15.4 / +1.8 ps | +3.0 / +2.5 ps (lower) |
| `axi_clk` against `clk`, SS / FF | 6.4 ps before / 3.4 ps after | 2.1 / 1.5 ps after | 5.0 / 9.8 ps before (further apart at FF) |
| flat timing, both modes, SS and FF | setup +49.7 ps, hold +6.0 ps at FF | setup +49.7 ps, hold +1.8 ps at FF | setup +49.7 ps, hold +2.5 ps at FF, all pass |
| slice port paths over budget | 0 of 1,448 (worst top side 700.5 ps) | 0 of 1,448 (699.0 ps) | 0 of 1,448 (674.6 ps) |

The changes: each answer register anchored west of its slices' `cfg_rsp_`
pins and the egress registers spread to the slice's edge, on diagonals;
the top's M5 straps every 8.64 um; a 0.288 um M7 partner strap of the other
net beside every M7 strap, so that the slices' M6 pins meet their net every
5.4 um; the tree's spacing rule dropped on the clock leaf into `u_slice0`
and `u_slice4`; hold taken out of the setup repair on global routes, that
repair given a 90 ps setup margin, and every net routed again after it;
the routed hold repair limited to the ends that miss; port buffers kept in
every repair (run records Top grid 1, Top route 5, Top route 6, Top route
7). `scripts/measure_ir.py` now also checks each level against its share
(top 2%, slice 1%), which release 1.0's top fails. The ECO top was built
again on this top and, needing no change, equals it. The margins that fall
against release 1.0 (hold at SS and FF, `axi_clk` against `clk` at FF) are
listed with their causes in run record Top route 7. Not yet run on this
layout: the whole sign-off of either configuration, the release run and
the hand-off.

The router's own repair commands and options, which stock OpenROAD does
not have (the repair on routed wires that mends only the ends missing hold,
and port buffers kept in repair), are procedures in `tools/router.tcl`,
which the top's flow hooks call; no flow script outside `tools/` names them.
The top built that way has the same DEF as before (run record Top route 7).

## Required tools

- `signoff` 1.6d, the machine's sign-off command. Only its SIGNOFF PASS is
  signed off.
- The synthesis, layout, simulation and equivalence programs, OpenROAD 26Q2,
  OpenSTA, Verilator 5.046, Yosys 0.69, KLayout 0.30, Python 3.11 and GNU make:
  `tools/README.rst` names each with its version.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`).
- `bc` (the bench make file times each run with it).

## Test command

    make test

CI runs `.ci/run`, which installs what the tests use and calls `make test`:
the function checks of sign-off (lock, design, bench, coverage, mutants) at
both levels, beside the four-state runs, the slice's synthesis, placement
with the floorplan check, equivalence of its placed netlist, its views, the
top's synthesis and the early checks of both levels. The steps run side by
side and write their times to `build/ci/times.tsv`. From a clean clone of
commit 6100763, with an empty home folder, `.ci/run` passed in 13.8 minutes
on this machine, most of it the top's function checks (run record CI time,
`runs/ci_time.rst`, third rehearsal).

`make signoff` builds both levels from synthesis to GDS, with the top's
budget repair, and the late change's ECO; it runs the sign-off command once
on the frozen and once on the ECO configuration of each level, each run
under the release bars, then the four-state runs and the project's
measurements of both, and names what failed at the end. A release run
compares its figures with `runs/signoff.csv` and cannot write it: `make
signoff-record` renews the record in whole runs of its own, after a change
that moves the figures. `make handoff` gathers the hand-off views (GDS, LEF
and Liberty of the slice and of the block, netlists, SPEF, SDC, port
budgets, flat timing reports, the ECO database and its patch) into
`build/handoff` with a manifest, and `make handoff-check` reads each view
back. `make pictures` draws the layouts in `doc/images/`.

## The pending list

`signoff/pending` holds one row for each sign-off item that is not met yet,
with its reason. Sign-off still runs and prints each such item; its verdict is
then SIGNOFF OPEN rather than SIGNOFF PASS. A row whose reason starts with
`tool:` marks an item where the sign-off command itself could not serve the
design; the README then names the project's own check that stands in.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/`, `mem/` (SRAM wrappers), `slice/`, `top/` |
| `model/` | Simulation models of the SRAMs |
| `tb/` | Benches and the reference model |
| `constraints/` | SDC of each level and mode |
| `floorplan/` | Floorplan generators |
| `flow/` | Flow configuration and hooks of each level |
| `scripts/` | The project's own measurements and timing triage |
| `signoff/` | Sign-off configurations, locked limits, pending list |
| `tools/` | Programs, synthesis script, equivalence job |
| `doc/` | Specification, interfaces, design review, floorplan, level notes |
| `runs/` | Run records and `runs.csv` |
