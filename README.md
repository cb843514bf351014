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

![The routed top of release 2.1: eight slices with their SRAMs in two rows, the spine between them, the west and east strips, and the M7 pass-through drawn light](doc/images/top_final.png)

The routed top of release 2.1, as run record Release 5 built it from commit
ed3a6ff (`build/pnr/ambr_top/results/asap7/ambr_top/budget/6_final.def`),
drawn by `make pictures` from the same DEF, which equals the release
build's byte for byte: eight slice outlines of 93.744 x 128.52 um with
their SRAMs, the spine between the rows and the west and east strips, with
the pass-through wires on M7 drawn light. `doc/images/slice_final.png` is
the slice of the same run, with the region kept for the late change.
Release 2.0's pictures are `doc/images/top_2_0.png` and
`doc/images/slice_2_0.png`, release 1.1's `doc/images/top_1_1.png` and
`doc/images/slice_1_1.png`.

## Release 2.1

Release 2.1 is the current release, tagged `release-2.1`. Its design, flow,
sign-off configurations and record are those of commit ed3a6ff; the commits
after it up to the tag change documents, pictures and run records only. It
stands on run record Release 5 (`runs/release_5.rst`): `make signoff` from
a clean clone of commit ed3a6ff with an empty build folder, from 00:27 to
02:34 UTC on 2026-12-25 (2 hours 6 minutes).
Release 2.1 rebuilds from its commit with `make signoff`.

After the tag, main changes documents alone. Commit 14dee0a mends three
simple tables whose text ran into the gap between columns (the slice
micro-architecture, section Configuration, and run records Top route 2 and
Wheel write 1). Commit a97bbb6 mends the late change's specification
patch, which had dropped the table of E's terms from the section AMBR
conformance and left a stray table border. With both, docutils 0.19 builds
every `.rst` document of the repository, and the seven documents that
`make eco-source` patches, with no error or warning. No design, flow,
sign-off configuration or record changed, so release 2.1's figures stand.
No step of `make test` builds the documents.

| Configuration | Verdict under the release bars | Checks passed | Open or failed |
|---|---|---|---|
| `ambr_slice` (frozen slice) | SIGNOFF PASS | 29 | none |
| `ambr_top` (frozen top) | SIGNOFF PASS, `levels` on the slice's run | 30 | none |
| `ambr_slice_eco` (the late change on the slice) | SIGNOFF PASS | 30 | none |
| `ambr_top_eco` (the top on the ECO slice) | SIGNOFF PASS | 31 | none |

All four configurations are signed off, and `signoff/pending` is empty.
The four-state reset runs passed, and so did every project measurement of
the frozen design (`make measure`) and of the ECO (`make measure-eco`).
Each run's record check passed against `runs/signoff.csv`, which whole
runs of the slice levels and runs of chosen checks of the top levels had
renewed on the same layouts (run record Release 5).

Release 2.1 changes one rule of each slice's timing wheel. A SESSION_CONFIG
write now takes a session that waits in a wheel row into the due bitmap,
and a session that is in the divider goes there when it leaves it; its next
load inserts it again with the new rate. In release 2.0 the session kept
the row of its old rate, so a raised rate, or a rate written to a session
held at rate 0, took effect only when that row fell, up to 30 ticks later,
while the requirements have the wheel release sessions as their tokens
refill (interface specification, section Where requests meet; slice
micro-architecture, section Timing wheel). Every other function, unit,
port, mode and constraint of release 2.0 stays, and so do both outlines,
the pins, the SRAM places and the grids.

### What changed from release 2.0

- RTL (commit 8181f9b, `rtl/slice/slc_wheel.sv`): the session-write rule,
  a mark in each of the divider's 4 stages and a 128-bit mask of the
  written session. The slice grew from 20,395 to 21,294 cells after
  synthesis.
- Layout: both levels laid out again from the new netlist, then the late
  change's ECO on the new frozen slice and the ECO top on its views, with
  the same flow and settings.
- Benches (run record Wheel write 1): the reference model makes a written
  session due at the write, so the release-timing checks apply after a
  write; the top bench's test rewrite (run `+test=hol,rewrite`) writes
  sessions in a row and in the divider at each cycle offset and fails on
  release 2.0's wheel; the slice's runs wheel and drr keep their purpose
  under the new rule.
- Release timing (run record Release timing 1): the bound is restated from
  the RTL as B = 53 + 7 n + 2 p cycles from the slice's due tick and
  G = B - 2 from its slice's last release (specification, section Timing
  wheel), and the top bench checks that bound, from the due tick, in place
  of a check that allowed B + G.
- The wheel comparison applies the same rule to release 1.1's bitmap wheel
  and to its own due-time model (run record Wheel comparison 2).
- Documents: the interface specification's reset outputs, first accesses
  after reset and egress after back-pressure, the slice micro-architecture's
  configuration table, init and refresh wording; the flow's comments on the
  top's routing reserve and the slice outline.

### Targets and measured figures

Every figure below comes from run record Release 5: from the four sign-off
runs (`build/signoff/<configuration>/report.json` and reports), from `make
measure` and `make measure-eco`, and from the layout's own logs, all of the
same build. The frozen column is `ambr_slice` and `ambr_top`, the ECO column
`ambr_slice_eco` and `ambr_top_eco`.

| Target (requirements) | Frozen design | ECO | Source in Release 5 |
|---|---|---|---|
| 1 enqueue and 1 dequeue every 4 cycles per slice (250 per kcycle) | 282 and 268 per kcycle | 282 and 268 | slice runs, bench |
| 1,000 accepted and 1,000 released per kcycle at the top | 1,000 and 1,000 | 1,000 and 1,000 | top runs, bench |
| latency at most 10 cycles | 9 cycles | 9 cycles | top runs, bench |
| release timing (specification, section Timing wheel): first dequeue at or after its due tick, and with `out_ready` high within B = 53 + 7 n + 2 p cycles of it or G = B - 2 of its slice's last release | no wait over B or G in 12 runs with seeds 1 to 10; longest wait 46 cycles (B 147), least margin 30 cycles | 12 runs, sign-off's seed: no wait over B or G | run record Release timing 1; top runs, bench |
| 900 MHz, setup at SS, slice | +71.8 ps | +32.5 ps | slice runs, slack |
| hold at SS and FF, both modes, slice | +23.7 ps at SS, +7.3 ps at FF | +25.2 ps at SS, +6.5 ps at FF | slice runs, slack |
| 900 MHz, setup at SS, top (slices as views) | +151.0 ps | +151.0 ps | top runs, slack |
| hold at SS and FF, both modes, top | +16.0 ps at SS (shift), +3.2 ps at FF | +16.0 ps at SS (shift), +3.2 ps at FF | top runs, slack |
| flat timing across the levels, SS and FF, both modes | setup +71.8 ps at SS; hold +19.0 ps at SS, +3.2 ps at FF; every net annotated | setup +32.5 ps at SS; hold +19.0 ps at SS, +3.2 ps at FF | `make measure-flat`, `make measure-eco` |
| slice port budget: top 65% (722.1 ps), slice 35% (388.8 ps) | 0 of 1,448 paths over at SS and FF; worst top side 689.4 ps (`u_slice7` input), worst slice side 281.3 ps (`u_slice2` input), at SS | 0 of 1,448 over at SS and FF | `make measure-budget`, `make measure-eco` |
| DRC, LVS | 0 markers beyond the stock block's rules, LVS pass, both levels | the same | all four runs, drc and lvs |
| static IR drop within 3% per rail, both levels added | 2.56% on VDD (`u_slice3`: top 13.87 mV, slice 4.04 mV), 2.49% on VSS (`u_slice0`) | as frozen | `make measure-ir`, `make measure-eco` |
| IR shares: top 2%, slice 1% (specification, section IR drop) | top 1.98% on VDD (13.87 mV) and 1.84% on VSS (12.85 mV); slice 0.58% and 0.66% (4.04 and 4.59 mV) | top 1.98%, slice 0.66% | top and slice runs, ir; `make measure-ir` |
| top's port registers within 5% (55.6 ps) of their mean; slices' registers at the top's mean | port registers -9.1 to +8.6 ps at SS, -7.7 to +8.2 ps at FF; slices' registers -23.1 to -15.5 ps at SS, -14.7 to -4.3 ps at FF | slices' registers -20.5 to -13.0 ps at SS, -13.1 to -2.7 ps at FF | `make measure-clock`, `make measure-eco`, top runs |
| `clk` and `axi_clk` balanced from one source | `axi_clk` 10.5 ps before `clk` at SS (372.1 and 382.6 ps), 4.2 ps before it at FF (234.4 and 238.6 ps) | the same | `make measure-clock` |
| spine and gaps at most 12 um | 10 channels, none wider than 12 um; at most 428 nets cross a spine cut of 683 tracks | the same layout | `make measure-channels` |
| global-route overflow before detailed routing: none | slice 0; top 11 tracks at the first route and 13 at the start of detailed routing (not met) | slice: the ECO reroutes in place; top as frozen | layout logs (`5_1_grt.log`) |
| slice outline from 54% utilization, fixed at RTL freeze | 53.6% at the start; 93.744 x 128.52 um, release 2.0's | outline and pins kept | `make measure-utilization`; ECO slice run, frozen |
| die about 1.5:1 | 405.648 x 270.0 um (1.50:1) | kept | top run, layout |
| SLVT at most 25% of the cells at each level | 0% of 23,660 slice and 19,557 top cells | 2.7% of 23,973 ECO slice cells; 0% at the top | `make measure-vt`, `make measure-eco` |
| full scan: 4 chains per slice, 16 at the top | slice: 4 chains hold all 4,343 flops; top: 16 chains through both levels hold all 39,028; both flushes pass | 4,322 and 38,860 flops; both flushes pass | `make measure-scan`, `make measure-eco` |
| mutants: 26 of 30, and 14 of 20 in control logic | slice 26 of 30, 19 of 20; top 27 of 30, 16 of 20 | the same | all four runs, mutants |
| coverage 90% of lines and branches | slice 100% and 99.3%; top 99.5% and 98.7% | slice 100% and 99.4%; top 99.5% and 98.7% | all four runs, coverage |
| ECO: at most 5% of the slice's cells moved or resized | - | 645 against the goal of 1,155; SRAMs in place | ECO slice run, goals; `make check-sram-placement` |
| about 207,000 placed cells; 24,000 per slice and 15,000 of the top's own (plan) | after synthesis 21,294 a slice, 13,306 top's own, 183,658 block; routed 23,660, 19,557 and 208,837 | 21,249 a slice after synthesis; routed 23,973 a slice, 211,341 block | slice and top runs; `make measure-vt` |
| power (no target) | 63.1 mW per slice; 515.9 mW for the block with its slices | 63.1 mW; 516.2 mW | slice and top runs, power |

Cell counts: "after synthesis" is the sign-off command's count of the
synthesized netlist (logic cells and registers, without SRAMs); the block's
is eight slices and the top's own. "Routed" is the count of standard cells
in the final netlist (`make measure-vt`), which leaves out the SRAMs, tap
cells and fill; the block's is eight slices and the top's own, 208,837
against the requirements' "about 207,000". The ECO goal of 1,155 cells was
set as 5% of release 2.0's frozen slice (23,110 routed standard cells); 5%
of this release's 23,660 is 1,183, so the goal is 28 cells stricter. SRAM
timing rests on the SRAMs' typical view, and the top's sign-off reads the
slices as views, so those slacks are estimates; flat timing across both
levels reads the slices' netlists.

| Figure | Release 2.0 (Release 4) | Release 2.1 (Release 5) |
|---|---|---|
| cells after synthesis: slice, top's own, block | 20,395, 13,218, 176,378 | 21,294, 13,306, 183,658 |
| standard cells routed: slice, top's own, block | 23,110, 19,878, 204,758 | 23,660, 19,557, 208,837 |
| setup at SS: slice, top, flat | +48.1, +139.2, +48.1 ps | +71.8, +151.0, +71.8 ps |
| hold at FF: slice, top, flat | +7.9, +2.8, +2.8 ps | +7.3, +3.2, +3.2 ps |
| hold buffers of the top's repair in the final DEF (instances named `hold*`) | 631, counted on release 2.0's layout rebuilt at commit 49222c5 | 496 |
| slice port paths over budget, SS and FF; worst top and slice side at SS | 0 of 1,448; 696.3 and 296.0 ps | 0 of 1,448; 689.4 and 281.3 ps |
| static drop, top's own (share 2%) | 1.98% VDD, 1.83% VSS | 1.98% VDD, 1.84% VSS |
| static drop, slice's own (share 1%) | 0.58% VDD, 0.66% VSS | 0.58% VDD, 0.66% VSS |
| static drop, both levels added (limit 3%) | 2.56% VDD, 2.49% VSS | 2.56% VDD, 2.49% VSS |
| `axi_clk` against `clk`, SS / FF | 4.6 ps before / 4.2 ps after | 10.5 ps before / 4.2 ps before |
| spine: most nets at a cut | 429 of 683 tracks | 428 of 683 tracks |
| top's global-route overflow, first route / detailed routing start | 3 / 4 tracks | 11 / 13 tracks (higher) |
| ECO cells moved or resized | 516 of 1,155 allowed | 645 of 1,155 allowed |
| ECO slice setup at SS | +32.3 ps | +32.5 ps |
| power: slice, block | 63.0, 515.1 mW | 63.1, 515.9 mW |
| top mutants, all / control | 27 of 30, 17 of 20 | 27 of 30, 16 of 20 |

### Closed

- The session-write rule of the timing wheel (commit 8181f9b): a write
  reaches a session in a row or in the divider; test rewrite passes on it
  and fails on release 2.0's wheel (68 errors), at every cycle offset of
  the write from the queued enqueue's write stage (run record Wheel write 1).
- The release-timing bound restated from the RTL and checked from the due
  tick: no first dequeue over B or G in the top bench's twelve runs with
  seeds 1 to 10; with B fixed at 24 run sessions fails (run record Release
  timing 1).
- Same function otherwise: the benches pass at both levels, frozen and ECO,
  120 of 120 runs each with seeds 1 to 10 and random register starts; the
  wheel comparison passes 10,000,000 cycles at seeds 1 and 2 and fails on
  its planted fault (run record Wheel comparison 2).
- Mutants: the slice's draw catches 26 of 30 and 19 of 20 in control logic,
  the top's 27 of 30 and 16 of 20, frozen and ECO alike (bars 26 and 14).
- All four configurations signed off under the release bars from a clean
  clone (Release 5), with `signoff/pending` empty.
- Timing at 900 MHz: setup at SS +71.8 ps in the slice, +151.0 ps at the
  top and +71.8 ps flat; hold at FF +7.3, +3.2 and +3.2 ps; no slice port
  path over its budget at SS or FF.
- Both levels' static drops within their shares and within 3% added.
- The ECO on the new frozen slice: 645 cells moved or resized of 1,155
  allowed, SRAMs in place; the ECO top resizes 2 cells, so sign-off's
  frozen check judges it (3 of 3 pass).
- Four-state reset runs of both levels.
- CI from a clean clone of the release commit: 11 of 11 steps in 997 s (run record CI time).

### Open

| Item | State | Where |
|---|---|---|
| global-route overflow at the top | 11 tracks at the first route and 13 at the start of detailed routing (release 2.0: 3 / 4), at M5 strap pairs of the spine in columns 1 and 2 (x 187.0, 264.5 and 282.2 um); detailed routing ends with no marker. The slice's new timing views moved the top's placement; no new attempt was made | run record Release 5; run records Top route 8 and Top route 9 for the cause |
| hold buffers at the top | 496 instances of the top's hold repair in the final DEF (631 on release 2.0's layout by the same count) | run record Release 5 |

No sign-off item is open: `signoff/pending` is empty. The hand-off views
were not rebuilt for this release (`make handoff` and `make handoff-check`
were not run on Release 5's build); run record Hand-off 3 is release 2.0's.

### Known weaknesses

- The top's control draw of mutants has four survivors (16 of 20, bar 14):
  96, 103 and 104, which release 2.0's draw held under other numbers, and
  105, new with the session-write rule: the divider's last-stage match with
  the write, stuck at 0 in slice 0. Test rewrite reaches each write-stage
  offset in some slices, and this one not in slice 0.
- The top meets its draw over all modules with one mutant to spare (27 of
  30); survivor 4 is equivalent by reasoning, not by proof, and survivor 7
  changes timing only. The slice meets its bar of 26 with no spare; its
  survivors 17, 19, 25 and 28 change no port (run record Mutant runs of the
  benches), and control survivor 110 (the switch term of a bearer bank's
  busy flag) is not answered.
- The top bench's release timing: B and G grow by 7 cycles for each
  session that may be taken ahead and 2 for each operation that may release
  nothing, and the bench counts these from above, so under traffic its
  bound is loose: in run dense B reaches 125 cycles against waits of at
  most 42, and the least margin in any run is 30 cycles. Waits at the
  horizon, with a pass in doubt, or after a write to a session in service
  get no upper bound; run held has no release-timing check and the runs
  with back-pressure the lower bound only (run record Release timing 1).
  The east merge's 32 cycles are derived from its credits and rounds, not
  proved; the longest seen is 23.
- A SESSION_CONFIG write that reaches the write stage 1 or 2 cycles after a
  queued enqueue of the same session takes that enqueue's session word,
  whose refill at the old rate runs to the enqueue's tick, so the new rate
  refills from there; the interface specification says only that a write
  keeps the level. The bench follows the design there; it was not judged a
  fault.
- The top's own VDD drop is 1.98% of its 2% share (13.87 mV of 14 mV).
- The top's hold at FF is +3.2 ps, the slices' +7.3 ps; the routed repair's
  3 ps margin and the hold step's 3 ps margin were set once.
- The ECO slice's setup repair aims 10 ps past the clock, a margin set once
  (commit 8ae5a5f); that repair times the router's extraction, not
  sign-off's.
- The wheel comparison runs one wheel size (32 slots) and two seeds, with
  `scan_en` low; it models the slice's stimulus rather than driving the
  slice, and its reference is release 1.1's bitmap wheel with the
  session-write rule added by hand.
- Release 1.1's other weaknesses stand: the budget repair's 15 ps margin and
  the 90 ps setup margin on global routes set once; `axi_clk` and `clk`
  balanced at SS alone; one interconnect rule set for SS, TT and FF; the
  placement anchors found by name patterns.

## Release 2.0 (commit dd482a0)

Release 2.0 is commit dd482a0, tagged `release-2.0`; its pictures are
`doc/images/top_2_0.png` and `doc/images/slice_2_0.png`. Its design, flow,
sign-off configurations and record are those of commit 49222c5, and it
stands on run record Release 4 (`runs/release_4.rst`): `make signoff` from a
clean clone of commit 49222c5, 08:42 to 10:42 UTC on 2026-12-24, all four
configurations SIGNOFF PASS under the release bars. It stored the wheel by
session for the first time (RTL frozen at commit 3538759) and set the
outlines that release 2.1 keeps. In its wheel a SESSION_CONFIG write left a
waiting session in the row of its old rate, and its top bench checked a
release-timing bound weaker than the one it stated; release 2.1 changes
both. It rebuilds from a clean checkout of commit 49222c5 with `make
signoff`, then `make handoff` and `make handoff-check` (run record Hand-off
3); the `README.md` of commit dd482a0 holds its targets table.

## Release 1.1 (commit 57ba108)

Release 1.1 is commit 57ba108, tagged `release-1.1`; its pictures are
`doc/images/top_1_1.png` and `doc/images/slice_1_1.png`. Its design, flow, sign-off
configurations and record are those of commit e351763; the commits between
that one and the tag change documents and run records only. It stands on
run record Release 3 (`runs/release_3.rst`): `make signoff` from a clean
checkout of commit e351763 with an empty build folder, from 22:14 UTC on
2026-12-23 to 00:38 UTC on 2026-12-24 (2 hours 24 minutes). Release 1.1 rebuilds from a clean
checkout of commit 57ba108 (a clone need not carry the tag) with `make
signoff`, then `make handoff` and `make handoff-check` (run record Hand-off
2). That commit's `README.md` is release 1.1's as released.

| Configuration | Verdict under the release bars | Checks passed | Open or failed |
|---|---|---|---|
| `ambr_slice` (frozen slice) | SIGNOFF PASS | 28 | none |
| `ambr_top` (frozen top) | SIGNOFF PASS, `levels` on the slice's run | 29 | none |
| `ambr_slice_eco` (the late change on the slice) | SIGNOFF PASS | 29 | none |
| `ambr_top_eco` (the top on the ECO slice) | SIGNOFF FAIL | 29 | `frozen`, a `tool:` row |

The frozen slice, the frozen top and the ECO slice are signed off. The ECO
top is not: it needs no change at the top, so its DEF equals its frozen
start byte for byte, and the sign-off command refuses such a start as "the
final layout itself"; under the release bars that open item fails the run.
`make check-eco-top-frozen` stands in (the ECO top's DEF equals the frozen
top's, so pins, outline and logic are kept) and passed in the same run.
Every project measurement passed for the frozen design (`make measure`) and
the ECO (`make measure-eco`), and so did the four-state reset runs.

### What changed from release 1.0

Release 1.1 changes the top's layout only. The slices, their views and the
ECO slice are release 1.0's (the slice's LEF, Liberty views and netlist
have release 1.0's checksums), and so are the top's outline, pins, RTL,
constraints and benches. The changes: each answer register anchored west of
its slices' `cfg_rsp_` pins, and the egress registers spread to the slice's
edge on diagonals; the top's M5 straps every 8.64 um; a 0.288 um M7 partner
strap of the other net beside every M7 strap, so that the slices' M6 pins
meet their net every 5.4 um; the tree's spacing rule dropped on the clock
leaf into `u_slice0` and `u_slice4`; hold taken out of the setup repair on
global routes, that repair given a 90 ps setup margin, and every net routed
again after it; the routed hold repair limited to the ends that miss; port
buffers kept in every repair; the router's own repair commands moved into
`tools/router.tcl` (run records Top grid 1, Top route 5, Top route 6, Top
route 7, and the design review's cases T-1 to T-9).

| Figure | Release 1.0 (Release 2) | Release 1.1 (Release 3) |
|---|---|---|
| global-route overflow, first route / detailed routing start | 99 / 105 tracks (97 in its log) | 0 / 0 |
| hold buffers (tree / global route / after routing) | 2,022 (739 / 472 / 811) | 725 (684 / 0 / 41) |
| top's own static drop, VDD / VSS (share 2%) | 2.24% / 2.16%, over its share | 1.70% / 1.61% |
| both levels added, worst (limit 3%) | 2.81% | 2.27% |
| setup at SS, top | +90.5 ps | +116.0 ps |
| hold at SS / FF, top | +27.1 / +6.0 ps | +3.0 / +2.5 ps (lower) |
| `axi_clk` against `clk`, SS / FF | 6.4 ps before / 3.4 ps after | 5.0 ps before / 9.8 ps before (further apart at FF) |
| slice port paths over budget | 0 of 1,448 (worst top side 700.5 ps) | 0 of 1,448 (674.6 ps) |

The hold buffers are counted by end and corner in run record Top route 7:
the pass-through first stages took 655 of release 1.0's and take none now.
Three margins fall against release 1.0, each with its cause in that record:
hold at SS and FF (fewer buffers; the routed repair mends only ends under
its 3 ps margin), `axi_clk` against `clk` at FF (the tree's clock balance
stage balances the two at SS alone), and the slices' registers at FF, up
to +17.8 ps after the top's mean (within 55.6 ps).

RTL freeze of releases 1.0 and 1.1: the RTL did not change from commit
6ff51b2 to the tag `release-1.1`, and both levels of both releases are built
from it. The late change is an ECO on that frozen
design: its RTL, bench and specification changes are patches in `eco/` that
make applies to a copy, and its layout is a scripted stage on the frozen
routed slice (run records ECO of the encapsulation overhead and Slice ECO 1).

### Targets and measured figures

Every figure below comes from run record Release 3: from the four sign-off
runs (`build/signoff/<configuration>/report.json` and reports), from `make
measure` and `make measure-eco`, and from the layout's own logs, all of the
same build. The frozen column is `ambr_slice` and `ambr_top`, the ECO column
`ambr_slice_eco` and `ambr_top_eco`.

| Target (requirements) | Frozen design | ECO | Source in Release 3 |
|---|---|---|---|
| 1 enqueue and 1 dequeue every 4 cycles per slice (250 per kcycle) | 282 and 268 per kcycle | 282 and 268 | slice runs, bench |
| 1,000 accepted and 1,000 released per kcycle at the top | 1,000 and 1,000 | 1,000 and 1,000 | top runs, bench |
| latency at most 10 cycles | 9 cycles | 9 cycles | top runs, bench |
| 900 MHz, setup at SS, slice | +49.7 ps | +11.8 ps | slice runs, slack |
| hold at SS and FF, both modes, slice | +21.4 ps at SS (shift), +8.6 ps at FF (shift) | +18.7 ps at SS (shift), +8.3 ps at FF | slice runs, slack |
| 900 MHz, setup at SS, top (slices as views) | +116.0 ps | +116.0 ps | top runs, slack |
| hold at SS and FF, both modes, top | +3.0 ps at SS, +2.5 ps at FF | +3.0 ps at SS, +2.5 ps at FF | top runs, slack |
| flat timing across the levels, SS and FF, both modes | setup +49.7 ps at SS; hold +3.0 ps at SS, +2.5 ps at FF; every net annotated | setup +11.8 ps at SS; hold +3.0 ps at SS, +2.5 ps at FF | `make measure-flat`, `make measure-eco` |
| slice port budget: top 65% (722.1 ps), slice 35% (388.8 ps) | 0 of 1,448 paths over at SS and FF; worst top side 674.6 ps (`u_slice7` `in_data[24]`), worst slice side 292.9 ps (`u_slice7` `cfg_req_valid`) | 0 of 1,448 over; worst top side 674.6 ps, worst slice side 292.7 ps | `make measure-budget`, `make measure-eco` |
| DRC, LVS | 0 markers beyond the stock block's rules, LVS pass, both levels | the same | all four runs, drc and lvs |
| static IR drop within 3% per rail, both levels added | 2.27% on VDD (`u_slice7`: top 11.90 mV, slice 4.01 mV), 2.19% on VSS (`u_slice5`) | 2.27% on VDD, 2.19% on VSS, as frozen | `make measure-ir`, `make measure-eco` |
| IR shares: top 2%, slice 1% (specification, section IR drop) | top 1.70% on VDD (11.90 mV) and 1.61% on VSS (11.29 mV); slice 0.58% (4.03 mV) | top 1.70%, slice 0.58% | top and slice runs, ir; `make measure-ir` |
| top's port registers within 5% (55.6 ps) of their mean; slices' registers at the top's mean | port registers -6.4 to +11.4 ps at SS, -14.2 to +7.3 ps at FF; slices' registers -21.9 to +5.4 ps at SS, -13.0 to +17.8 ps at FF | slices' registers -21.7 to +5.6 ps at SS, -12.8 to +17.9 ps at FF | `make measure-clock`, `make measure-eco`, top runs |
| `clk` and `axi_clk` balanced from one source | `axi_clk` 5.0 ps before `clk` at SS (406.9 and 411.9 ps), 9.8 ps before it at FF (240.7 and 250.5 ps) | the same | `make measure-clock` |
| spine and gaps at most 12 um | 10 channels, none wider than 12 um; at most 430 nets cross a spine cut of 689 tracks | the same layout | `make measure-channels` |
| global-route overflow before detailed routing: none | slice 0; top 0 at the first route and at the start of detailed routing | slice: the ECO reroutes in place; top as frozen | layout logs (`5_1_grt.log`, `5_2_route.log`) |
| slice outline from 54% utilization, fixed at RTL freeze | 53.9% at the start; 106.272 x 144.72 um | outline and pins kept | `make measure-utilization`; ECO slice run, frozen |
| die about 1.5:1 | 455.76 x 302.4 um (1.51:1) | kept | top run, layout |
| SLVT at most 25% of the cells at each level | 0% of 35,349 slice and 19,815 top cells | 1.4% of 35,602 ECO slice cells; 0% at the top | `make measure-vt`, `make measure-eco` |
| full scan: 4 chains per slice, 16 at the top | slice: 4 chains hold all 7,565 flops; top: 16 chains through both levels hold all 64,804; both flushes pass | 7,544 and 64,636 flops; both flushes pass | `make measure-scan`, `make measure-eco` |
| mutants: 26 of 30, and 14 of 20 in control logic | slice 26 of 30, 20 of 20; top 27 of 30, 16 of 20 | the same | all four runs, mutants |
| coverage 90% of lines and branches | slice 100% and 99.3%; top 99.5% and 98.7% | slice 100% and 99.3%; top 99.5% and 98.7% | all four runs, coverage |
| ECO: at most 5% of the slice's cells moved or resized | - | 504 (484 resized, 20 moved) against the goal of 1,758; SRAMs in place | ECO slice run, goals; `make check-sram-placement` |
| 24,000 cells per slice, 15,000 of the top's own (plan) | after synthesis 32,062 and 13,313; in the routed netlist 35,349 and 19,815 | 32,585 after synthesis, 35,602 routed | slice and top runs |
| power (no target) | 62.9 mW per slice; 514.6 mW for the block with its slices | 62.9 mW; 514.6 mW | slice and top runs, power |

Cell counts: "after synthesis" is the sign-off command's count of the
synthesized netlist (logic cells and registers, without SRAMs). "In the
routed netlist" is the count of standard cells in the final netlist, which
leaves out the SRAMs, tap cells and fill. The ECO goal of 1,758 cells is 5%
of 35,163, a placed count that an earlier sign-off gave for the same frozen
slice; 5% of 35,349 is 1,767, so the goal is the stricter by 9 cells.

The slice is 34% above the plan's 24,000 cells: no legal wheel size reaches
it (run record Trial synthesis and the wheel size, `runs/synthesis.rst`).
SRAM timing rests on the SRAMs' typical view, and the top's sign-off reads
the slices as views, so those slacks are estimates.

### Closed

- RTL of every unit at full size: 128 sessions, 512 descriptors, 576 bits of
  pass-through, 56 SRAMs, scan ports and clock gates.
- Both benches pass, 12 runs each, with the reference model as scoreboard.
  Every design-review finding DR-1 to DR-9, the six cases of the second
  review, the six ECO cases E-1 to E-6 and the top's floorplan and grid
  cases T-1 to T-9 have a run or a check (`doc/design_review.rst`); T-6 is
  the ECO top's `tool:` row.
- The frozen slice and the frozen top: SIGNOFF PASS under the release bars
  from a clean checkout (Release 3), mutants included, with hold repaired on
  extracted wires only and `axi_clk`'s trunk built as a copy of `clk`'s.
- The top starts detailed routing with no global-route overflow (release
  1.0: 97 tracks), and its own static drop is within its 2% share on both
  rails (release 1.0: 2.24%); `scripts/measure_ir.py` checks each level
  against its share.
- Flat timing across the levels passes at SS and FF in both modes, every
  net annotated (Release 3; method in run record Flat timing across the
  levels).
- The slice port budgets: a scripted repair stage on the routed top gives
  each slice pin the top's 65% as a constraint; no path is over at SS or FF
  (Release 3; method in run record Top budget repair 1). DR-10 is closed.
- The top's scheduler checks: the top's reference model checks levels,
  shares and each slice's release order, with the conformance tolerance
  derived in the specification (section AMBR conformance) from the delay
  between charge and `out_data`: 85 cycles, 1 to 6 ticks by tick period
  (run record Top scheduler checks).
- The late change: patches of the RTL, bench and specification in `eco/`,
  its review, benches passing at both levels, and the ECO layout on the
  frozen slice with 504 cells moved or resized, equivalence of its netlist
  with the patched RTL, and its SRAMs in place (`make check-sram-placement`).
  The ECO slice: SIGNOFF PASS under the release bars (Release 3).
- Four-state reset runs of both levels (`make fourstate`); the broken-copy
  check passes only on an unknown output.
- CI from a clean clone in 13.8 minutes, from 38.7 (run record CI time); a
  rehearsal of commit e351763 beside the release run passed in 860 s.
- Hand-off views with a manifest (`make handoff`), each view read back by
  `make handoff-check` (run record Hand-off 2 for this release), and the
  integration notes (`doc/integration.rst`).
- The router's own repair commands stand in `tools/router.tcl`; no flow
  script outside `tools/` names a program or its own commands.

### Open

| Item | State | Where |
|---|---|---|
| ECO top, frozen check | sign-off refuses an unchanged layout as its own start; `make check-eco-top-frozen` stands in and fails on a moved component | `signoff/pending` at the tag `release-1.1` (`ambr_top_eco:frozen`) |
| ECO top signed off | Release 3: SIGNOFF FAIL on the frozen tool row alone, as in release 1.0 | `runs/release_3.rst` |

### Known weaknesses

- The top's hold margins are thin: +3.0 ps at SS and +2.5 ps at FF, against
  +27.1 and +6.0 ps in release 1.0. The routed repair's 3 ps margin was not
  varied (run record Top route 7).
- `axi_clk` and `clk` are balanced to 5.0 ps at SS and 9.8 ps at FF, not
  equal: the tree's clock balance stage balances them at SS alone.
- The setup margin of the repair on global routes (90 ps) was set once, to
  release 1.0's setup slack, and not varied.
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
- The ECO closes setup with SLVT cells: synthesis shares one adder behind the
  overhead select, so the late select runs through five full adders (Slice
  ECO 1).
- The ASAP7 kit has one set of interconnect rules, so the SPEF of SS, TT
  and FF are one extraction and the corners differ only in their cell
  libraries: wire delay has no slow or fast corner of its own.
- The top's placement anchors find registers by name patterns in the
  synthesized netlist; a renamed register empties its group, which stops the
  flow.
- Five of the top's hold buffers, from the tree's stage, have no timed path
  through them in the functional mode, and their ends were not traced
  further (run record Top route 7).

### Records replaced

Top sign-off 3, ECO top sign-off 1 and the measurements made on them
describe a top whose netlist came from slice views older than the final
ones (run record Top clean rebuild 1); Release 2 replaced them. Release 2's
top figures are release 1.0's, and Release 3 gives release 1.1's. Each
replaced record says so at its start, and `runs/runs.csv` marks its rows.

## Release 1.0 (commit 02d2ea9)

Release 1.0 is commit 02d2ea9, tagged `release-1.0` (design, flow and
record of commit 73326e0, run record Release 2). It rebuilds from a clean
checkout of commit 02d2ea9 (a clone need not carry the tag) with `make signoff`, then `make handoff` and `make
handoff-check`; its README there holds its targets table.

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
both levels, beside the four-state runs, the wheel comparison with its
faulty copy, the slice's synthesis, placement
with the floorplan check, equivalence of its placed netlist, its views, the
top's synthesis and the early checks of both levels. The steps run side by
side and write their times to `build/ci/times.tsv`. From a clean clone of
commit ed3a6ff, the commit of release 2.1, with an empty home folder,
`.ci/run` passed all 11 steps in 997 s (16.6 minutes), niced beside that
commit's release run; most of it is the top's function checks (996 s), and
the wheel comparison took 32 s (run record CI time, `runs/ci_time.rst`,
sixth rehearsal).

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
