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

![The routed top: eight slices with their SRAMs in two rows, the spine between them, the west and east strips, and the M7 pass-through drawn light](doc/images/top_final.png)

The routed top of run record Top budget repair 1 (Top route 3, flow of
commit 57c639d on the frozen RTL of commit 6ff51b2, with the budget repair
of commit 524b2a5), drawn by `make pictures`: eight slice outlines with
their SRAMs, the spine between the rows and the west and east strips, with
the 1,152 pass-through wires on M7 drawn light.

## Status

**Release 2 (run record Release 2, `runs/release_2.rst`): `make signoff`
from a clean checkout of commit 73326e0, 2026-12-23 07:44 to 11:46 UTC.
The frozen design is signed off at both levels and the slice's ECO is
signed off; the top's ECO is not signed off (SIGNOFF FAIL on its `tool:`
row alone). Every project measurement passes for both.**

| Configuration | Verdict under the release bars | Checks passed | Open |
|---|---|---|---|
| `ambr_slice` | SIGNOFF PASS | 28 | none |
| `ambr_top` | SIGNOFF PASS (`levels` on the slice's run) | 29 | none |
| `ambr_slice_eco` | SIGNOFF PASS (504 of 1,758 cells moved or resized) | 29 | none |
| `ambr_top_eco` | SIGNOFF FAIL | 29 | `frozen`: the ECO top's DEF equals its frozen start, which sign-off refuses; `make check-eco-top-frozen` stands in and passed |

Figures of that run, frozen and ECO: slice setup +49.7 / +11.8 ps at SS,
hold +8.6 / +8.3 ps at FF; top setup +90.5 / +90.5 ps at SS, hold +6.0 ps
at FF; flat timing passes in both modes at SS and FF (setup +49.7 / +11.8
ps, hold +6.0 ps at FF); port budgets 0 of 1,448 paths over (worst top
side 700.5 ps of 722.1 ps); IR with both levels added 2.81% at worst;
SLVT 0% / 1.4%; scan flush 64,804 / 64,636 flops through both levels;
four-state runs pass; mutants slice 26/30 and 20/20, top 27/30 and 16/20;
latency 9 cycles, 1,000 accepts and releases per kcycle, 282 enqueues and
268 dequeues per kcycle per slice. The top of this release is the clean
build's: 13,313 synthesized and 21,360 placed cells, 2,022 hold buffers,
axi_clk 6.4 ps before clk at SS and 3.4 ps after it at FF; it went to
detailed routing with 97 tracks of global-route overflow (run record Top
clean rebuild 1). The targets table below still gives the figures of
Top sign-off 3 for the top, a layout that the committed files no longer
make; Release 2's figures above replace them.

RTL freeze: the RTL has not changed since commit 6ff51b2, and every layout
and sign-off run above is built from it. The late change is an ECO on that
frozen design: its RTL, bench and specification changes are patches in
`eco/` that make applies to a copy, and its layout is a scripted stage on
the frozen routed slice (run records ECO of the encapsulation overhead and
Slice ECO 1).

### Targets and measured figures

Each figure names its run record in `runs/` and the commit of the layout or
benches it was measured on. The frozen slice is the layout of commit f5dff51;
the frozen top is Top route 3 with Top budget repair 1 (commit 524b2a5); the
ECO is Slice ECO 1 on the frozen slice (commit b51ceda) and the top on the
ECO slice's views (ECO top sign-off 1).

| Target (requirements) | Frozen design | ECO | Run, commit |
|---|---|---|---|
| 1 enqueue and 1 dequeue every 4 cycles per slice (250 per kcycle) | 282 and 268 per kcycle | 282 and 268 | Slice sign-off 4 (commit 1a4093c); ECO function run (`runs/eco_rtl.rst`) |
| 1,000 accepted and 1,000 released per kcycle at the top | 1,000 and 1,000 | 1,000 and 1,000 | Top sign-off 3; ECO top sign-off 1 |
| latency at most 10 cycles | 9 cycles | 9 cycles | top bench run test=latency, Top sign-off 3; ECO top sign-off 1 |
| 900 MHz, setup at SS, slice | +49.7 ps | +11.8 ps | Slice sign-off 4; ECO slice sign-off (`runs/eco.rst`) |
| hold at SS and FF, both modes, slice | +8.6 ps (shift, FF) | +8.3 ps (FF) | Slice sign-off 4; ECO slice sign-off |
| 900 MHz, setup at SS, top (slices as views) | +141.7 ps | +141.7 ps (no repair needed) | Top sign-off 3; ECO top sign-off 1 (`runs/eco.rst`) |
| hold at SS and FF, top | +3.4 ps at FF, +22.9 ps at SS, both modes | +3.4 ps at FF, +22.9 ps at SS, both modes | Top sign-off 3; ECO top sign-off 1 |
| flat timing across the levels, SS and FF, both modes | setup +49.7 ps at SS; hold +22.9 ps at SS, +3.4 ps at FF; every net annotated | setup +11.8 ps at SS; hold +22.9 ps at SS, +3.4 ps at FF (+8.3 ps inside the slices); every net annotated | `make measure-flat` on Top sign-off 3 and Slice sign-off 4; `make measure-eco` on the ECO runs |
| slice port budget: top 65%, slice 35% | 0 of 1,448 paths over at SS and FF; worst top side 705.6 ps of 722.1 ps (763.0 ps before the budget repair), worst slice side 289.3 ps of 388.8 ps | 0 of 1,448 paths over at SS and FF; worst top side 705.7 ps, worst slice side 289.2 ps | `make measure-budget` on Top sign-off 3 (run record Top budget repair 1); `make measure-eco` |
| DRC, LVS | 0 markers beyond the stock block's rules, LVS pass, both levels | 0 markers beyond the stock block's rules, LVS pass, both levels | Slice sign-off 4; Top sign-off 3; Slice ECO 1; ECO top sign-off 1 |
| static IR drop within 3% per rail, both levels added | worst 2.81% (top 15.7 mV and slice 4.0 mV at u_slice2, VDD) | worst 2.81% (u_slice2, VDD), as frozen | `make measure-ir` on Top sign-off 3 and Slice sign-off 4; `make measure-eco` |
| top's port registers within 5% (55.6 ps) of the mean; slices' clock pins early by their insertion | port registers within 24.0 ps; slices' registers -12.8 to -1.4 ps from the top's mean at SS | port registers within 24.0 ps; slices' registers -12.6 to -1.1 ps at SS | Top sign-off 3; `make measure-clock` on it and `make measure-eco` |
| spine and gaps at most 12 um | 10 channels, none wider than 12 um; at most 472 nets cross a spine cut of 689 tracks | unchanged | `make measure-channels` on Top budget repair 1 |
| slice outline from 54% utilization, fixed at RTL freeze | 53.9%; 106.272 x 144.72 um (15,380 um2, goal 15,370 to 15,390) | outline and pins kept | Slice sign-off 4; Slice ECO 1 |
| die about 1.5:1 | 455.76 x 302.4 um (1.51:1) | kept | Top placement 1 |
| SLVT at most 25% of the cells at each level | 0% at both levels | 490 SLVT cells, 1.4% of the slice | `make measure-vt`; Slice ECO 1 |
| full scan: 4 chains per slice, 16 at the top | slice: 4 chains hold all 7,565 flops; top: 16 chains of 4,050 or 4,051 flops through both levels hold all 64,804; both flushes pass | slice: 4 chains hold all 7,544 flops; top: 16 chains through both levels hold all 64,636; both flushes pass | `make measure-scan` on Slice sign-off 4 and Top sign-off 3; `make measure-eco` |
| mutants: 26 of 30, and 14 of 20 in control logic | slice 26 of 30, 20 of 20; top 27 of 30, 16 of 20 (the same with the top's scheduler checks on) | slice 26 of 30, 20 of 20; top 27 of 30, 16 of 20 | Slice sign-off 4; Top sign-off 3; Top scheduler checks; ECO slice sign-off; ECO top sign-off 1 |
| coverage 90% of lines and branches | slice 100% and 99.3%; top 100% and 99.1% (99.5% and 98.7% with the scheduler checks on) | slice 100% and 99.3%; top 100% and 99.1% | Slice sign-off 4; Top sign-off 3; Top scheduler checks; ECO top sign-off 1 |
| ECO: at most 5% of the slice's cells moved or resized (1,758 of 35,163) | - | 504 (484 resized, 20 moved); 425 added, 172 removed, 1,939 nets rerouted; SRAMs in place | Slice ECO 1 (`runs/eco.rst`) |
| 24,000 cells per slice, 15,000 of the top's own (plan) | 32,062 and 13,240 after synthesis; 35,163 and 22,017 placed | 32,592 after synthesis | Slice sign-off 4; Top sign-off 3; Slice ECO 1 |
| power (no target) | 62.9 mW per slice; 514.9 mW at the top with the slices | 62.9 mW per slice; 514.9 mW at the top with the slices | Slice sign-off 4; Top sign-off 3; Slice ECO 1; ECO top sign-off 1 |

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
- The slice: SIGNOFF PASS (Slice sign-off 4), mutants included.
- The top: SIGNOFF PASS (Top sign-off 3), on a layout with hold repaired on
  extracted wires only (2,793 hold buffers, from 5,867), axi_clk's trunk
  built as a copy of clk's, flat timing passing at SS and FF in both modes
  (run records Top route 3, Flat timing across the levels).
- The slice port budgets: a scripted repair stage on the routed top gives
  each slice pin the top's 65% as a constraint and resizes 99 cells; no
  path is over at SS or FF (9 before, worst 705.6 ps of 722.1 ps; run record
  Top budget repair 1). DR-10 is closed.
- The top's scheduler checks: the top's reference model checks levels,
  shares and each slice's release order, with the conformance tolerance
  derived in the specification (section AMBR conformance) from the delay
  between charge and `out_data`: 85 cycles, 1 to 6 ticks by tick period
  (run record Top scheduler checks).
- The late change: patches of the RTL, bench and specification in `eco/`,
  its review, benches passing at both levels, and the ECO layout on the
  frozen slice with 504 cells moved or resized, equivalence of its netlist
  with the patched RTL, and its SRAMs in place (`make check-sram-placement`).
- Four-state reset runs of both levels (`make fourstate`); the broken-copy
  check passes only on an unknown output.
- CI from a clean clone in 13.8 minutes, from 38.7 (run record CI time).
- Hand-off views with a manifest (`make handoff`), and the integration notes
  (`doc/integration.rst`).

### Open

| Item | State | Where |
|---|---|---|
| ECO top, frozen check | sign-off refuses an unchanged layout as its own start; `make check-eco-top-frozen` stands in and fails on a moved component | `signoff/pending` (`ambr_top_eco:frozen`) |
| ECO top signed off | Release 2: SIGNOFF FAIL on the frozen tool row alone | `runs/release_2.rst` |
| global-route overflow at the top | The released top (clean build) starts detailed routing with 97 tracks of overflow (Top route 3: 56), against the rule of none (its detailed route ends with no marker). A floorplan and grid change takes it to 1 track and passes the checks that were run on it, at 24.7 ps of setup slack and 649 more hold buffers; it is not adopted without a whole sign-off | run records Top global route 4, Top route 4 (branch `top-overflow`) |
| axi_clk against clk | released top: axi_clk 3.4 ps after clk at FF, 6.4 ps before it at SS (Top sign-off 3: 8.8 and 1.4 ps) | Known weaknesses |

### Known weaknesses

- The slice meets its mutant bar with no margin: four survivors change no
  output in any cycle of the twelve runs and stay in this draw.
- The top's scheduler checks hold only sure passes to the release order,
  and skip the level check on sessions configured after their first tick;
  in the workload and fairness runs only 64 and 20 passes are
  order-checked. The delay of 85 cycles rests on an argument, not a proof
  (run record Top scheduler checks). With the checks on, two bearer-bank
  busy conditions are no longer reached: top branch coverage 98.7%, from
  99.1%.
- The budget repair's margin of 15 ps was set once and not varied; it
  resized cells only, so the far columns' wires still run through small
  buffers (run record Top budget repair 1).
- Top route 3 went to detailed routing with 56 tracks of global-route
  overflow, against the rule of starting it only with none; the route ended
  with no marker.
- At FF, axi_clk arrives 8.8 ps before clk; at SS 1.4 ps.
- The ECO closes setup with SLVT cells: synthesis shares one adder behind the
  overhead select, so the late select runs through five full adders (Slice
  ECO 1).
- The ECO top needs no change, so its DEF equals the frozen top's, and
  sign-off's frozen check refuses it as its own start; `make
  check-eco-top-frozen` stands in (`signoff/pending`).
- The top's own IR drop (up to 15.7 mV, 2.24%) is over the 2% that the
  integration notes give the top; both levels added stay within 3%.
- The top's placement anchors find registers by name patterns in the
  synthesized netlist; a renamed register empties its group, which stops the
  flow.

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
that moves the figures. `make handoff` gathers the hand-off views (GDS, LEF, Liberty,
netlists, SPEF, SDC, port budgets, flat timing reports, the ECO database and
its patch) into `build/handoff` with a manifest. `make pictures` draws the
layouts in `doc/images/`.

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
