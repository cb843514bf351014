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

![Top placement: eight slices in two rows, the spine between them](doc/images/top_place.png)

The picture is the top placement of run record Top placement 1
(`runs/place_top_1.rst`, commit c03604e): the slices are their abstracts.

## Status

**Not signed off.** No whole sign-off run has passed at either level.
The slice has been routed with no DRC marker; the top has been placed.
Figures below name the commit and run that made them.

### Targets and measured figures

| Target (requirements) | Measured | Run, commit |
|---|---|---|
| 1 enqueue and 1 dequeue every 4 cycles per slice (250 per kcycle) | 282 enqueues, 268 dequeues per kcycle | slice bench run test=workload, `make bench` at commit 9d801de |
| 1,000 accepted and 1,000 released per kcycle at the top | 1,000 and 1,000 | top bench run test=workload, `make bench` at commit 9d801de |
| latency at most 10 cycles | 9 cycles | top bench run test=latency, `make bench` at commit 9d801de |
| 24,000 cells per slice (plan) | 32,069 cells, 7,565 flops, 7,387 um2 (32 wheel slots) | `make synth-slice` at commit 9d801de |
| 15,000 cells of the top's own (plan) | 13,388 cells, 4,284 flops, 2,055 um2 | `make synth-top` at commit 9d801de |
| slice setup at SS after routing | +25.1 ps, hold +8.4 ps, 0 DRC markers | run record Slice clock tree and route 1, commit c03604e |
| top setup at SS after placement | +13.9 ps | run record Top placement 1, commit c03604e |
| mutants: 26 of 30, and 14 of 20 in control logic | not met at either level; figures come with the next function runs | listed in `signoff/pending` |
| coverage 90% of lines and branches | not yet run at this commit | |

The sizes are 35% above the plan's 24,000 cells per slice: no legal wheel size
reaches it (run record Trial synthesis and the wheel size, `runs/synthesis.rst`).

### Closed

- RTL of every unit at full size: 128 sessions, 512 descriptors, 576 bits of
  pass-through, 56 SRAMs, scan ports and clock gates.
- Both benches: 11 slice runs and 9 top runs pass, with the reference model
  as scoreboard; every design-review finding DR-1 to DR-8 and the six cases
  of the second review have a run that fails on the faulty behaviour
  (`doc/design_review.rst`).
- Constraints of both levels in modes `func` and `shift`.
- Synthesis of both levels, and equivalence of the synthesized slice with its
  RTL.
- Floorplans of both levels from the Python generators, and placement of both
  levels.

### Open

- Mutants at both levels miss the bars (listed in `signoff/pending`).
- Top: global routing, the clock tree to the architecture's rule, GDS.
- Whole sign-off runs at both levels, flat timing across the levels, IR drop
  and the other layout measurements.
- RTL freeze is not declared.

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
`make help` lists the other targets.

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
