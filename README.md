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
size, and every level is placed on its designed floorplan with slow-corner
setup timing met. Clock trees, routing, GDS and the full sign-off run have
not been done yet.

## Targets and measured results

The figures below come from the commit and run named in each row. Runs
are listed in `runs/index.rst`. Placed timing is at the slow corner (SS,
0.63 V, 100 C) with ideal clocks, scan flops, clock gates, 5% derates (10% on
the fakerams) and 25 ps of setup uncertainty.

Run P4 is a rebuild of every level from an empty build folder at commit
880ed0a; the later flow commit 1564d50 changed three settings, and CI's
rebuild of the expansion partition at that commit gave the same placed
utilization. The pictures are made by `make picture-LEVEL` and reduced in
size for the documents.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Clock, placed setup WNS at SS | 888 ps; WNS no worse than about -45 ps at placement | ilm_slice +145.8 ps, ilm_expansion +75.9 ps, pilica_ilm +16.2 ps (TNS 0 at every level) | 880ed0a, run P4 |
| Throughput | 4 headers a cycle | 4.00 (`bench_headers_per_cycle`) | 82388ae, run F4 |
| Header-in to result-out latency | at most 17 cycles | 16 (`bench_latency_cycles`) | 82388ae, run F4 |
| Descriptor latency | exactly 4 cycles in every state | 4, checked in every cycle of all 12 bench runs | 82388ae, run F4 |
| Slots lost per configuration packet | 1 on each lane (R8) | 1.00 (`bench_config_slots_lost`) | 82388ae, run F4 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 30 and 20, slice 29 and 20, expansion 27 and 20 | 82388ae, run F4 |
| Utilization (routed) | slices 52%, expansion 54%, each within 2 points | placed only: ilm_slice 47.94% and ilm_expansion 49.15%, inside the placed window that reserves 8% for the tree and hold repair | 880ed0a, run P4 |
| Channels, outline | channels at most 12 um; about 1:1.2, taller north-south | channels 10.0 um, strips 12.0 um; die 206.766 x 270.0 um (1:1.31, a little more than 1:1.2, because the strips grew from 10 to 12 um to hold the stations) | 880ed0a, run P4 |
| Routing layers | partitions to M5, top to M7 | M5 and M7 (floorplan check) | 880ed0a, run P4 |
| SLVT share | at most 32% of cells | placed: slice 15.1%, expansion 5.2%, top 1.8% | 880ed0a, run P4 |
| Scan chains | at most 1,000 flops | longest: slice 704, expansion 847, top 756 (own) | 880ed0a, run P4 |
| Cells | slice 20,000, expansion 20,000, top 12,000 (estimates) | placed: slice 9,575, expansion 30,846, top 16,497 of its own (planned sizes corrected in the specification, section 14) | 880ed0a, run P4 |
| Clock tree skew, insertion, tap spread | 100 ps, 595 ps, 20 ps at SS and FF | not built yet | none |
| Hold at SS and FF, hold buffers | met; under 10% of cell area | not measured (no clock tree) | none |
| Static IR drop | 2.5% per rail (0.5% partitions, 2.0% top) | not run | none |
| Flat timing across both levels | met at SS and FF | not run | none |
| DRC, LVS, GDS | clean | not run | none |


## What is closed and what is open

Closed:

- Specification, interface and review table, including the four cases of the
  second reading of the plan (`doc/design_review.rst`, rows S1 to S4).
- Reference model (161 unit tests and more) and twelve generated bench cases.
- RTL of every level at full size, with `MAX_BIND_LABELS` = 3 chosen from the
  first synthesis.
- `signoff run --only lock,design,bench,mutants` passes at every level.
- Every level placed on its designed floorplan with slow-corner setup met,
  and `signoff run --early` passing on the placed partitions and on the top.
- The floorplan and utilization scripts pass on the placed databases and fail
  on damaged ones (`runs/checks.rst`).

Open, in order of importance:

- Clock trees, hold repair, routing, GDS, abstracts from routed partitions and
  every layout and timing check of the full sign-off. The design is not
  signed off, and no full `signoff run` has been made.
- Utilization is measured at placement only. The routed figures may leave
  the 2-point windows, depending on the real growth from the tree and hold
  repair.
- The partitions' abstracts have slow and fast views only. The top's full
  configuration also needs a typical view.
- The crossing hold budget (-33 ps minimum input delay) is an estimate until
  the trees exist (specification, section 13).
- Four mutants survive (`runs/mutants.rst`), one of them in logic that the
  top-level bench cannot reach; a bench of the expansion partition alone
  would.
- Copies A and B of one slice are always written together, so a read of the
  wrong copy is invisible to any test; a flaw of that kind would not be
  found.
- The partition size limits locked for sign-off (40,000 cells for each
  partition, 24,000 for the top) are twice the requirements' estimates; the
  measured sizes are within both.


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
| `scripts/` | the project's own checks (utilization, floorplan and scan) |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts at `$FLOW_HOME`
with its asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator,
Python 3 with pytest, and KLayout for pictures.

## Commands

The test command is `make test`: the model's unit tests, including a check
that the committed bench cases equal what the model generates.

| Command | What it does |
|---|---|
| `make test` | model unit tests and case check |
| `make cases` | regenerate `tests/cases/` from the model |
| `make signoff-function` | `signoff run --only lock,design,bench` at every level |
| `make place-ilm_slice` and the like | ORFS stages of one level (`flow/flow.mk`) |
| `.ci/run` | what CI runs on every landing |
