# Pilica-ILM

Pilica-ILM is the MPLS incoming-label lookup and segment-routing stack
processor of one packet pipeline of a core router ASIC. It takes four header
streams at one header per stream per cycle at 1.125 GHz, looks up the top two
labels of each stack in node, adjacency and binding segment tables held in 28
SRAM macros, and returns a rewritten label-stack window, a next hop and a
result kind 16 cycles later. The parser's 512-bit descriptor bus passes
through in exactly four cycles. The block is built in ASAP7 from RTL to GDS as
a top level (`pilica_ilm`) holding four lookup slices (`ilm_slice`) and one
expansion partition (`ilm_expansion`).

![Placed top level](doc/pictures/pilica_ilm_placed.png)

**Status: not signed off.** The RTL, model and testbench are complete at full
size, and the RTL is frozen at commit 00c4d35 (specification, section 15).
Every level is placed on its floorplan, and the partitions have clock trees
built to a common latency. The first pass to GDS is under way and not
finished. The expansion partition is routed and has a GDS, with 67 DRC
shorts. The slice was still in detailed routing, and the top has its H-tree
but was routed globally only on provisional partition views. The
expansion partition has one full `signoff run` (S1): SIGNOFF FAIL, with
21 checks passed and 7 failed (routing, ir, lvs, slack, clocks, electrical,
record), each listed in `signoff/pending` with its figure and cause. The
slice and the top have no full run yet.

## Targets and measured results

The figures below come from the commit and run named in each row. Runs are
listed in `runs/index.rst`, with records in `runs/`. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates (10% on the fakerams) and 25 ps
of setup uncertainty. The pictures are made by `make picture-LEVEL` and
reduced in size for the documents.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput | 4 headers a cycle | 4.00 (`bench_headers_per_cycle`) | 82388ae, run F4 |
| Header-in to result-out latency | at most 17 cycles | 16 (`bench_latency_cycles`) | 82388ae, run F4 |
| Descriptor latency | exactly 4 cycles in every state | 4, checked in every cycle of all 12 bench runs | 82388ae, run F4 |
| Slots lost per configuration packet | 1 on each lane (R8) | 1.00 (`bench_config_slots_lost`) | 82388ae, run F4 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 30 and 20, slice 29 and 20, expansion 27 and 20 | 1946cb0, run V1 |
| Coverage | 90% of lines and branches | 100% and 100% at every level, one exclusion each in the slice and the top | 1946cb0, run V1 |
| Four-state simulation, scan shift | no unknown control output after reset; every chain shifts | pass; all 34 chains at the top shift through the partition netlists (placed databases, run V1); the 12 chains of the routed expansion partition shift with no wrong bit (run R1) | 1946cb0, 7da1a5a |
| Placed setup WNS | 888 ps clock | ilm_slice +145.8 ps, ilm_expansion +75.9 ps, pilica_ilm +16.2 ps, ideal clocks (before the floorplan changes of this pass) | 880ed0a, run P4 |
| Partition tree latency | common target within 10 ps | 360 ps target; ilm_slice 361.4 ps, ilm_expansion 352.3 ps (mean register arrival from the clock pin) | 85033bc, runs T3, T4 |
| H-tree tap spread | 20 ps at SS and FF | H-tree alone 17.0 ps (SS) and 15.5 ps (FF) at the tap inputs; 134.7 ps over all taps at the partition clock pins, whose placed views carry the pin load of an ideal clock | 85033bc, run H2 |
| Insertion delay, skew across the hierarchy | 595 ps, 100 ps | flat, after the trees, estimated wires: insertion 489.3 ps (SS) and 318.9 ps (FF); skew 84.4 ps (SS) and 73.6 ps (FF) | 15cdd04, run FT1 |
| Hold buffers | under 10% of cell area | after the tree: ilm_slice 9.75%; ilm_expansion 12.65% after the tree and routed (miss) | 85033bc, runs T3, T4, R1 |
| Utilization | slices 52%, expansion 54%, each within 2 points (routed) | ilm_expansion routed 58.76% (over); ilm_slice 56.39% after the tree (over); placed 47.76% and 48.52% | 85033bc, runs T3, T4, R1 |
| Global route | no overflow | ilm_slice 2,978 edges, ilm_expansion 118, pilica_ilm 8,453 (placed views, stopped after 20 iterations) | 85033bc, run G3 |
| Channels, outline | channels at most 12 um; about 1:1.2, taller north-south | channels 10.0 um, strips 12.0 um; die 206.766 x 270.0 um (1:1.31) | 880ed0a, run P4 |
| Routing layers | partitions to M5, top to M7 | M5 and M7 (floorplan check) | 85033bc, run P5 |
| Scan chains | at most 1,000 flops | longest: slice 704, expansion 847, top 756 (own) | 85033bc, run P5 |
| Static IR drop | 2.5% per rail (0.5% partitions, 2.0% top) | ilm_expansion 0.88% on VDD and 1.02% on VSS (over its 0.5% share) | 7da1a5a, run S1 |
| Partition timing, extracted | met at SS and FF | ilm_expansion: setup -31.7 ps at SS (236 endpoints), hold -32.0 ps at FF (738 endpoints) | 7da1a5a, run S1 |
| Flat timing across both levels | met at SS and FF, extracted parasitics | not run on routed levels; after the trees with estimated wires: setup -146.0 ps at SS (10 endpoints, all scan-in pins timed in func), hold -1.6 ps (SS) and -2.6 ps (FF) | 15cdd04, run FT1 |
| DRC, LVS, GDS | clean | ilm_expansion: GDS written, 67 shorts after detailed routing; slice and top not reached | a1ecd6a, run R1 |

## What is closed and what is open

Closed:

- Specification, interface and review table, and the reference model with
  its generated bench cases.
- RTL of every level at full size, frozen at commit 00c4d35.
- `signoff run --only lock,design,bench,coverage,mutants` passes at every
  level; coverage is in CI.
- The project's own checks are written and each was seen to fail on a bad
  input: utilization, floorplan, hold-buffer share, flat timing, tap spread,
  IR share, four-state simulation and scan shift (`runs/checks.rst`,
  `runs/targets.rst`, `runs/verification.rst`).
- Partition clock hooks (clock-gate sizing, fakeram clocks on the register
  tree, branch balancing, padding to the common latency) and the top's
  scripted H-tree with its tap report.

Open, in order of importance:

- Only the expansion partition has reached GDS and has a full `signoff
  run` (S1, SIGNOFF FAIL; its misses are in `signoff/pending`). The slice
  and the top have neither. The first pass
  stopped in detailed routing of the slice and in global routing of the
  top.
- The slice floorplan leaves 2,978 overflowed global-route edges: about 170
  nets join the node channel and the east strip below the north band, and
  over a macro only M5 (north-south) is free. The corridor between the
  macro rows does not carry them all.
- Two leaf nets of the expansion tree join registers on both sides of a
  macro pair (118 overflowed edges). They must be split so that no clock net
  crosses a macro.
- Hold buffers are 12.65% of the expansion partition's cell area, and both
  partitions are 4 to 5 points over their utilization windows after the
  tree. Most hold buffers are HB4xp67 on crossing inputs, fakeram inputs and
  scan paths.
- The top's global route overflows (8,453 edges after 20 iterations, with
  placed views), since only M6 and M7 are free over the partitions. Most of
  it (5,345 edges) runs east-west in the north strip above the east
  column, where the headers of lanes 2 and 3 and the descriptor bus enter.
- The partition abstracts for the top must be written from routed
  partitions; the top so far ran on views of the placed partitions, whose
  clock is ideal.
- Four mutants survive (`runs/mutants.rst`). Copies A and B of one slice are
  always written together, so a read of the wrong copy is invisible to any
  test.
- The locked partition size limits (40,000 cells for each partition, 24,000
  for the top) are twice the requirements' estimates.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification (`specification.rst`, with the floorplan, clock, power and budgets), ports and ordering (`interface.rst`), review table (`design_review.rst`), layout pictures |
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and the reset synchronizer behind wrappers |
| `tb/` | the top-level testbench `pilica_ilm_tb` and the macro simulation models |
| `model/` | Python reference model and the case generator |
| `tests/` | model unit tests and the generated bench cases (`tests/cases/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration of each level and the project's Tcl hooks |
| `scripts/` | the project's own checks (utilization, floorplan, hold buffers, flat timing, taps, IR share, four-state and scan shift simulations, bump feed points) |
| `mk/` | make targets of those checks |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts at `$FLOW_HOME`
with its asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator,
Python 3 with pytest, Icarus Verilog, and KLayout for pictures.

## Commands

The test command is `make test`: the model's unit tests, including a check
that the committed bench cases equal what the model generates.

| Command | What it does |
|---|---|
| `make test` | model unit tests and case check |
| `make cases` | regenerate `tests/cases/` from the model |
| `make signoff-function` | `signoff run --only lock,design,bench` at every level |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level and the project's own checks |
| `make checks` | the project's own checks on the built levels |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff` |
| `make four-state`, `make scan-shift` | four-state simulation, scan shift through every chain |
| `make targets` | hold buffers, flat timing, tap spread and IR share |
| `make place-ilm_slice` and the like | ORFS stages of one level (`flow/flow.mk`) |
| `.ci/run` | what CI runs on every landing |
