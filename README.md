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

The routed top of run record Top route 3 (flow of commit 57c639d on the
frozen RTL of commit 6ff51b2), drawn by `make pictures`: eight slice
outlines with their SRAMs, the spine between the rows and the west and east
strips, with the 1,152 pass-through wires on M7 drawn light.

## Status

**The frozen design passes sign-off at both levels; the ECO is not signed
off yet.** Both levels are routed to GDS.

- The slice: SIGNOFF PASS, 28 checks passed (Slice sign-off 4,
  `runs/signoff_slice_4.rst`, layout of commit f5dff51, benches of commit
  1a4093c).
- The top: SIGNOFF PASS, 29 checks passed, `levels` included (Top sign-off
  2, `runs/signoff_top_2.rst`, layout of Top route 3, commit 57c639d).
- The project's measurements of the frozen design pass but one: the slice
  port budget misses at SS on 9 of 1,448 paths (`signoff/pending`,
  `ambr_top_budget`). So the frozen design is not signed off as the
  requirements define it.
- The ECO: the slice's ECO configuration gives SIGNOFF PASS, 29 checks
  passed with `frozen` and the 5% goal (504 of 1,758 cells moved or
  resized). The top's ECO configuration has not had a whole run: 25 of its
  checks pass in a run without mutants and drc (`runs/eco.rst`). Its
  `frozen` check is a `tool:` row, since the sign-off command refuses the
  unchanged top layout as its own start (`signoff/pending`).
- No release run has been made.

RTL freeze: the RTL has not changed since commit 6ff51b2, and every layout
and sign-off run above is built from it. The late change is an ECO on that
frozen design: its RTL, bench and specification changes are patches in
`eco/` that make applies to a copy, and its layout is a scripted stage on
the frozen routed slice (run records ECO of the encapsulation overhead and
Slice ECO 1).

### Targets and measured figures

Each figure names its run record in `runs/` and the commit of the layout or
benches it was measured on. The frozen slice is the layout of commit f5dff51;
the frozen top is Top route 3 (commit 57c639d); the ECO is Slice ECO 1 on the
frozen slice (commit b51ceda).

| Target (requirements) | Frozen design | ECO | Run, commit |
|---|---|---|---|
| 1 enqueue and 1 dequeue every 4 cycles per slice (250 per kcycle) | 282 and 268 per kcycle | 282 and 268 | Slice sign-off 4 (commit 1a4093c); ECO function run (`runs/eco_rtl.rst`) |
| 1,000 accepted and 1,000 released per kcycle at the top | 1,000 and 1,000 | 1,000 and 1,000 | Top sign-off 2; ECO function run |
| latency at most 10 cycles | 9 cycles | 9 cycles | top bench run test=latency, Top sign-off 2; ECO function run |
| 900 MHz, setup at SS, slice | +49.7 ps | +11.8 ps | Slice sign-off 4; ECO slice sign-off (`runs/eco.rst`) |
| hold at SS and FF, both modes, slice | +8.6 ps (shift, FF) | +8.3 ps (FF) | Slice sign-off 4; ECO slice sign-off |
| 900 MHz, setup at SS, top (slices as views) | +154.1 ps | +154.1 ps (no repair needed) | Top sign-off 2; ECO top, `--only` run of 25 checks (`runs/eco.rst`) |
| hold at FF, top | +3.3 ps at FF, +22.9 ps at SS, both modes | +3.3 ps at FF | Top sign-off 2; ECO top, `--only` run |
| flat timing across the levels, SS and FF, both modes | setup +49.7 ps at SS; hold +22.9 ps at SS, +3.3 ps at FF; every net annotated | setup +11.8 ps at SS; hold +22.9 ps at SS, +3.3 ps at FF; every net annotated | Flat timing across the levels (`runs/flat_timing.rst`), `make measure-flat` on Top route 3 |
| slice port budget: top 65%, slice 35% | SS: 9 of 1,448 paths give the top up to 763.0 ps of its 722.1 ps (miss); FF: none over; no slice side over 35% | the same 9 paths over at SS (miss); none at FF | `make measure-budget` on Top route 3; the same on the ECO slice sign-off and the ECO top's `--only` run |
| DRC, LVS | 0 markers beyond the stock block's rules, LVS pass, both levels | slice: 0 markers, LVS pass; top: LVS pass, drc not run | Slice sign-off 4; Top sign-off 2; Slice ECO 1 |
| static IR drop within 3% per rail, both levels added | worst 2.80% (top 15.6 mV and slice 4.0 mV at u_slice7) | worst 2.80%, as frozen | `make measure-ir` on Top sign-off 2 and Slice sign-off 4; the ECO's `ir` runs (`runs/eco.rst`) |
| top's port registers within 5% (55.6 ps) of the mean; slices' clock pins early by their insertion | slices' registers -12.9 to -1.5 ps from the top's mean at SS | passes at SS and FF | `make measure-clock` on Top route 3 and on the ECO's runs |
| spine and gaps at most 12 um | 10 channels, none wider than 12 um; at most 472 nets cross a spine cut of 689 tracks | unchanged | `make measure-channels` on Top route 3 |
| slice outline from 54% utilization, fixed at RTL freeze | 53.9%; 106.272 x 144.72 um (15,380 um2, goal 15,370 to 15,390) | outline and pins kept | Slice sign-off 4; Slice ECO 1 |
| die about 1.5:1 | 455.76 x 302.4 um (1.51:1) | kept | Top placement 1 |
| SLVT at most 25% of the cells at each level | 0% at both levels | 490 SLVT cells, 1.4% of the slice | `make measure-vt`; Slice ECO 1 |
| full scan: 4 chains per slice, 16 at the top | slice: 4 chains hold all 7,565 flops; top: 16 chains of 4,050 or 4,051 flops through both levels hold all 64,804; both flushes pass | slice: 4 chains hold all 7,544 flops; flush passes | `make measure-scan` on Slice sign-off 4 and Top sign-off 2; the same on the ECO slice sign-off |
| mutants: 26 of 30, and 14 of 20 in control logic | slice 26 of 30, 20 of 20; top 27 of 30, 16 of 20 | slice 26 of 30, 20 of 20; top 27 of 30, 16 of 20 | Slice sign-off 4; Top sign-off 2; ECO function runs |
| coverage 90% of lines and branches | slice 100% and 99.3%; top 100% and 99.1% | the same | Slice sign-off 4; ECO function runs |
| ECO: at most 5% of the slice's cells moved or resized (1,758 of 35,163) | - | 504 (484 resized, 20 moved); 425 added, 172 removed, 1,939 nets rerouted; SRAMs in place | Slice ECO 1 (`runs/eco.rst`) |
| 24,000 cells per slice, 15,000 of the top's own (plan) | 32,062 and 13,240 after synthesis; 35,163 and 22,017 placed | 32,592 after synthesis | Slice sign-off 4; Top route 3; Slice ECO 1 |
| power (no target) | 62.9 mW per slice | 62.9 mW per slice | Slice sign-off 4; Slice ECO 1 |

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
- The top: SIGNOFF PASS (Top sign-off 2), on a layout with hold repaired on
  extracted wires only (2,793 hold
  buffers, from 5,867), axi_clk's trunk built as a copy of clk's, flat
  timing passing at SS and FF in both modes (run records Top route 3, Flat
  timing across the levels).
- The late change: patches of the RTL, bench and specification in `eco/`,
  its review, benches passing at both levels, and the ECO layout on the
  frozen slice with 504 cells moved or resized, equivalence of its netlist
  with the patched RTL, and its SRAMs in place (`make check-sram-placement`).
- Four-state reset runs of both levels (`make fourstate`); the broken-copy
  check passes only on an unknown output.
- CI from a clean clone in 15.4 minutes, from 38.7 (run record CI time).
- Hand-off views with a manifest (`make handoff`), and the integration notes
  (`doc/integration.rst`).

### Open

| Item | State | Where |
|---|---|---|
| slice port budget | 9 of 1,448 paths give the top more than its 65% at SS, up to 763.0 ps on `out_valid` into the column merge and 738.9 ps to slices 3 and 7; none at FF. Registering every slice port at its column met the rule in the RTL and passed both benches, but its layout overflowed global routing by 1,926 tracks in the spine | `signoff/pending` (`ambr_top_budget`), run record Top placement 3 |
| the top's scheduler checks | off in the top's reference model; the derived tolerance goes with the column-register change | Known weaknesses |
| ECO sign-off | the top's ECO configuration needs a whole run (mutants, drc, levels, goals); the ECO's flat timing passes and its port budget misses as the frozen design's | `runs/eco.rst` |
| ECO top, frozen check | sign-off refuses an unchanged layout as its own start; `make check-eco-top-frozen` stands in | `signoff/pending` (`ambr_top_eco:frozen`) |
| release | `make signoff` from a clean checkout, with the release runs, not yet run | |
| DR-10 | open on the port budget | `doc/design_review.rst` |

### Known weaknesses

- The slice meets its mutant bar with no margin: four survivors change no
  output in any cycle of the twelve runs and stay in this draw.
- The top's reference model keeps its scheduler checks off, and the
  conformance tolerance at the top (6 ticks) is chosen, not derived. The
  derivation and the checks belong to the column-register change, which is
  not in this history (run record Top placement 3).
- Top route 3 went to detailed routing with 56 tracks of global-route
  overflow, against the rule of starting it only with none; the route ended
  with no marker.
- At FF, axi_clk arrives 9.1 ps before clk (32.5 ps before Top route 3); at
  SS 1.5 ps.
- The ECO closes setup with SLVT cells: synthesis shares one adder behind the
  overhead select, so the late select runs through five full adders (Slice
  ECO 1).
- The ECO top needs no change, so its DEF equals the frozen top's, and
  sign-off's frozen check refuses it as its own start; `make
  check-eco-top-frozen` stands in (`signoff/pending`).
- The top's own IR drop (up to 15.6 mV, 2.2%) is over the 2% that the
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
commit ef2aebf, with an empty home folder, `.ci/run` passed in 15.4 minutes
on this machine, most of it the top's function checks (run record CI time,
`runs/ci_time.rst`); an earlier rehearsal under more load took 26.6.

`make signoff` builds both levels from synthesis to GDS and the late
change's ECO, runs the sign-off command on the frozen and the ECO
configuration of each level, the project's measurements of both, and the
release runs. `make handoff` gathers the hand-off views (GDS, LEF, Liberty,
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
