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

![The routed top: eight slices under the pass-through bus on M7, the spine between the rows](doc/images/top_route.png)

The picture is the routed top of run record Top route 1 (`runs/route_top_1.rst`,
commit 52a500b): the slices are their abstracts, under the 1,152 pass-through
wires on M7. The final layout is that of Top route 2 (commit 82e88a0), which
has not been drawn.

## Status

**Not signed off.** Both levels are routed to GDS. Every layout and timing
check of the sign-off command passes at both levels: DRC, LVS, routing, power
grid, IR drop, setup and hold in both modes at every corner, clocks and
electrical rules. What keeps the verdicts from SIGNOFF PASS:

- The slice's bench catches 25 of the 30 drawn mutants, one short of the 26
  that sign-off asks. Its last whole run, Slice sign-off 3
  (`runs/signoff_slice_3.rst`, benches of commit 5154ef4), ended SIGNOFF OPEN
  with 27 checks passing and that pending row alone open.
- The top's last whole run ended SIGNOFF FAIL on a stale pending row alone:
  its bench caught 27 of 30 and 16 of 20 control mutants, both bars met, but
  the row for its earlier miss still stood when the run read it. The row has
  been taken out, and a later run of the function checks alone passed
  mutants (Top sign-off 1, fifth run). The top's `levels` check stays open
  while the slice is OPEN.
- Two of the project's own measurements fail: flat hold at FF (-3.2 ps on
  10 pass-through inputs) and the slice port budget (70 of 1,448 paths give
  the top more than its 65%).

RTL freeze: the RTL has not changed since commit 6ff51b2, and every layout
and sign-off run above is built from it. It is the frozen RTL; a later change
needs a reason from a report, a review or a failing test, named in its commit.

### Targets and measured figures

Each figure names its run record in `runs/` and the commit of the layout or
benches it was measured on.

| Target (requirements) | Measured | Run, commit |
|---|---|---|
| 1 enqueue and 1 dequeue every 4 cycles per slice (250 per kcycle) | 282 enqueues, 268 dequeues per kcycle | slice bench run test=workload, Mutant runs of the benches (`runs/mutants.rst`), commit 76e387b |
| 1,000 accepted and 1,000 released per kcycle at the top | 1,000 and 1,000 | top bench run test=workload, Top sign-off 1, fourth run, commit 82e88a0 |
| latency at most 10 cycles | 9 cycles | top bench run test=latency, Top sign-off 1, fourth run |
| 900 MHz, setup at SS, slice | +49.7 ps | Slice sign-off 2 (`runs/signoff_slice_2.rst`), layout of commit f5dff51 |
| hold at SS and FF, both modes, slice | +9.0 ps func, +8.6 ps shift at FF | Slice sign-off 2 |
| 900 MHz, setup at SS, top (slices as views) | +53.9 ps; hold +7.2 ps at FF | Top sign-off 1, fourth run (`runs/signoff_top_1.rst`), layout of commit 82e88a0 |
| flat timing across the levels | setup +49.7 ps at SS; hold +13.6 ps at SS, -3.2 ps at FF on 10 pass-through inputs (miss) | Top sign-off 1, measurements, `make measure-flat` |
| slice port budget: top 65%, slice 35% | 70 of 1,448 paths give the top up to 833.7 ps of its 722.1 ps (miss); no slice side over 35% | Top sign-off 1, measurements, `make measure-budget` |
| DRC, LVS | 0 markers beyond the stock block's rules, LVS pass, both levels | Slice sign-off 2; Top sign-off 1, fourth run |
| static IR drop within 3% per rail, both levels added | 2.81% VDD, 2.74% VSS (top 2.24%, slice 0.58%) | Top sign-off 1, measurements, `make measure-ir` |
| top's port registers within 5% (55.6 ps) of the mean; slices' clock pins early by their insertion | port registers -5.2 to +14.8 ps; slices' registers -16.1 to -12.4 ps from the top's mean at SS | Top sign-off 1, measurements, `make measure-clock` |
| clock skew | slice 20.3 ps, top 20.3 ps | Slice sign-off 2; Top sign-off 1, fourth run |
| spine and gaps at most 12 um | spine 11.88 um, gaps 3.456 um; 689 tracks a spine cut for at most 470 crossing nets | Top sign-off 1, measurements, `make measure-channels` |
| slice outline from 54% utilization | 53.9% at the start, 56.8% placed; slice 106.272 x 144.72 um | Slice sign-off 2, `make measure-utilization` |
| die about 1.5:1 | 455.76 x 302.4 um (1.51:1) | Top placement 1 (`runs/place_top_1.rst`) |
| SLVT at most 25% of the cells at each level | 0% at both levels | `make measure-vt` on Slice sign-off 2 and Top sign-off 1 |
| full scan: 4 chains per slice, 16 at the top | slice: 4 chains hold all 7,565 flops; top: 16 chains of 4,050 or 4,051 flops through both levels hold all 64,804; both flushes pass | Slice sign-off 2, `make measure-scan-slice`; Top sign-off 1, measurements, `make measure-scan-top` |
| mutants: 26 of 30, and 14 of 20 in control logic | slice 25 of 30 (miss), 20 of 20; top 27 of 30, 16 of 20 | Mutant runs of the benches, commit 76e387b |
| coverage 90% of lines and branches | slice 100% and 99.3%; top 100% and 99.1% | Mutant runs of the benches, commit 76e387b |
| 24,000 cells per slice, 15,000 of the top's own (plan) | 32,062 and 13,240 after synthesis; 35,163 and 25,092 placed | Slice sign-off 2; Top sign-off 1, fourth run |
| power (no target) | 62.9 mW per slice, 515.5 mW in all, from the activity of the workload runs | Slice sign-off 2; Top sign-off 1, fourth run |

The slice is 34% above the plan's 24,000 cells: no legal wheel size
reaches it (run record Trial synthesis and the wheel size, `runs/synthesis.rst`).
SRAM timing rests on the SRAMs' typical view, and the top's sign-off reads
the slices as views, so those slacks are estimates.

### Closed

- RTL of every unit at full size: 128 sessions, 512 descriptors, 576 bits of
  pass-through, 56 SRAMs, scan ports and clock gates.
- Both benches pass, 12 runs each, with the reference model as scoreboard.
  Every design-review finding DR-1 to DR-9 and the six cases of the second
  review have a run or a check that fails on the faulty behaviour
  (`doc/design_review.rst`).
- Four-state reset runs of both levels (`make fourstate`).
- Constraints of both levels in modes `func` and `shift`.
- Synthesis of both levels, equivalence of the synthesized and the placed
  slice with its RTL (`runs/equivalence_placed.rst`).
- The slice: placement, clock tree, routing, GDS, views for the top, scan
  chain flush, and every sign-off check but mutants (Slice sign-off 3).
- The top: placement, clock tree to the architecture's rule, routing, power
  meshes on M8 and M9 fed from bumps, GDS merged with the slice's, scan chain
  flush through both levels, and every sign-off check.
- Mutants and coverage at the top.

### Open

| Item | State | Where |
|---|---|---|
| slice mutants | 25 of 30, one short; four survivors change no output by inspection but sign-off's proof did not finish, one moves only the cycle of a dequeue | `signoff/pending`, `runs/mutants.rst` |
| top verdict | no whole run of the top since its stale row went; the function checks alone pass | `runs/signoff_top_1.rst`, fifth run |
| flat hold at FF | -3.2 ps on 10 `pb_in` first stages: flat timing takes the slices' registers into the mean that the port delay counts from | `signoff/pending` (`ambr_top_flat`), `runs/signoff_top_1.rst` |
| slice port budget | 70 of 1,448 paths over the top's 65% | `signoff/pending` (`ambr_top_budget`) |
| DR-10 | open on the two items above | `doc/design_review.rst` |

### Known weaknesses

- The reference model allows one tick between a dequeue's charge and its
  release when it checks the dequeue's level, and the top's dense run allows
  6 ticks, since egress queueing across eight slices takes longer. The
  specification's conformance bound carries the one-tick assumption. No
  false failure was seen in seeds 1 to 40 of the slice's random run
  (`runs/random_seed_fault.rst`).
- The top's reference model keeps its scheduler checks off: in the dense run
  they gave false failures, because egress queueing bunches the releases.
- A bank 1 write-buffer fault of one slice survives the top's control draw:
  the top's committed traffic does not reach it under sign-off's seed. The
  slice bench catches that class of fault.
- The top's `sessions` run takes about 6 s of CPU time in the mutant
  simulation, half of sign-off's 12 s limit per run.
- The slice's worst hold slack is +8.6 ps in shift at FF; flat timing reads
  hold inside a block a few ps worse than the block alone.
- The top went to detailed routing with 77 to 132 tracks of global-route
  overflow at two spine cuts, against the rule of starting it only with none;
  every detailed route of the top ended with no marker.
- Hold repair at the top inserted 5,880 buffers. One path to `scan_out[8]`
  carries 13 of them and +348 ps of hold slack; the cause is not traced.
- The flow's last repair after routing holds scan_en at 0, so the scan enable's
  paths are repaired before routing only. Sign-off passes them.
- At FF, axi_clk arrives 32.5 ps before clk; at SS they are 0.4 ps apart.
- The top's placement anchors find registers by name patterns in the
  synthesized netlist; a renamed register empties its group, which stops the
  flow.
- The first four-state broken-copy check, as committed in ba04c5d, ran with
  a clock period of 0 ps and so showed nothing; the check was mended in
  6d13653, and it now fails on the broken copy as it should.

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
both benches, the function checks of sign-off (lock, design, bench, coverage,
mutants) at both levels, synthesis of both levels, equivalence of the slice,
the slice placement and its views, and the early checks of both levels.
`make help` lists the other targets. From a clean clone of commit 353c07b,
with an empty home folder, `.ci/run` passed in 38.7 minutes on this machine,
most of it the mutant runs.

`make signoff` builds both levels from synthesis to GDS, runs the sign-off
command at each level and then the project's own measurements.
`make handoff` gathers the hand-off views of both levels (GDS, LEF, Liberty,
netlist, SPEF, SDC) into `build/handoff`.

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
