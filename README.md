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
wires on M7.

## Status

**Not signed off.** The slice's last whole sign-off run ended SIGNOFF OPEN,
with every layout and timing check passing and the mutant bar missed by one
mutant. The top is routed to GDS with no routing marker; its whole sign-off
run has not been recorded yet. Figures below name the commit and run that
made them.

### Targets and measured figures

| Target (requirements) | Measured | Run, commit |
|---|---|---|
| 1 enqueue and 1 dequeue every 4 cycles per slice (250 per kcycle) | 282 enqueues, 268 dequeues per kcycle | slice bench run test=workload, Slice sign-off 2 (`runs/signoff_slice_2.rst`), layout of commit f5dff51 |
| 1,000 accepted and 1,000 released per kcycle at the top | 1,000 and 1,000 | top bench run test=workload, `make bench` at commit 9d801de |
| latency at most 10 cycles | 9 cycles | top bench run test=latency, `make bench` at commit 9d801de |
| 24,000 cells per slice (plan) | 32,062 cells after synthesis, 7,565 flops; 35,163 placed | Slice sign-off 2 |
| 15,000 cells of the top's own (plan) | 13,388 cells, 4,284 flops | `make synth-top` at commit 9d801de |
| slice setup at SS, hold at SS and FF, in func and shift | setup +49.7 ps; hold +9.0 ps func, +8.6 ps shift at FF | Slice sign-off 2 |
| slice DRC, LVS, IR drop within 3% | 0 DRC markers, LVS pass, 0.58% | Slice sign-off 2 |
| slice utilization 54% at the start | 53.9% at the start, 56.8% placed | Slice sign-off 2, `make measure-utilization` |
| SLVT at most 25% of the cells | 0% at the slice | Slice sign-off 2, `make measure-vt` |
| slice clock | 211.1 ps insertion at SS, 20.3 ps skew | Slice sign-off 2, `make measure-clock-slice-SS` |
| top route | +112.7 ps setup at SS, +7.7 ps hold at FF (flow's figures), 0 routing markers | Top route 1 (`runs/route_top_1.rst`), commit 52a500b |
| spine and gaps at most 12 um | spine 11.88 um, 689 tracks a cut for at most 479 crossing nets | Top route 1, `make measure-channels` |
| top port registers within 5% (55.6 ps) of the mean | -3.2 to +15.5 ps (clk), -3.2 to +0.5 ps (axi_clk) | Top route 1 |
| mutants: 26 of 30, and 14 of 20 in control logic | slice 25 of 30, control 100% | Slice sign-off 2 (listed in `signoff/pending`) |
| coverage 90% of lines and branches | slice 100% lines, 99.3% branches | Slice sign-off 2 |

The slice is 34% above the plan's 24,000 cells: no legal wheel size
reaches it (run record Trial synthesis and the wheel size, `runs/synthesis.rst`).
SRAM timing rests on the SRAMs' typical view, so the slack at their pins is
an estimate.

### Closed

- RTL of every unit at full size: 128 sessions, 512 descriptors, 576 bits of
  pass-through, 56 SRAMs, scan ports and clock gates.
- Both benches pass, with the reference model as scoreboard. Every
  design-review finding DR-1 to DR-8 and the six cases of the second review
  have a run that fails on the faulty behaviour (`doc/design_review.rst`).
- Four-state reset runs of both levels (`make fourstate`).
- Constraints of both levels in modes `func` and `shift`.
- Synthesis of both levels, equivalence of the synthesized and the placed
  slice with its RTL (`runs/equivalence_placed.rst`).
- The slice: placement, clock tree, routing, GDS, views for the top, scan
  chain flush, and every sign-off check but mutants.
- The top: placement, clock tree to the architecture's rule, routing, GDS
  merged with the slice's.

### Open

- Mutants: the slice bench catches 25 of the 30 drawn mutants, one short of
  the bar (listed in `signoff/pending`).
- The top's whole sign-off run, flat timing across the levels, the IR drop
  of both levels added, and the top's scan flush.
- RTL freeze is not declared.

### Known weaknesses

- The reference model allows one tick between a dequeue's charge and its
  release when it checks the dequeue's level. The random run stalls egress
  for up to about 8 ticks; no false failure was seen in seeds 1 to 40, and the
  case is not analysed further (`runs/random_seed_fault.rst`).
- The slice's worst hold slack is +8.6 ps in shift at FF. Flat timing reads
  hold inside a block a few ps worse than the block alone.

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
`make help` lists the other targets. From a clean clone of commit 6d13653,
with an empty home folder, `.ci/run` passed in 38.7 minutes on this machine,
most of it the mutant runs (5 minutes at the slice, 25 at the top).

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
