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

![Routed top level](doc/pictures/pilica_ilm_routed.png)

**Status: not signed off.** The RTL, model and testbench are complete at full
size, and the RTL is frozen at commit 00c4d35 (specification, section 15).
The first pass to GDS is complete, and `make signoff` has rebuilt it from a
clean checkout (commit 4fae07d, runs R5 to R7 and S7 to S9 in
`runs/index.rst`, record `runs/clean_rebuild.rst`): every level was placed,
given its tree, routed and written to GDS, each was judged by a full
`signoff run`, and `make handoff` wrote the hand-off views. The partitions
came out identical to the stage-by-stage build (1,310 and 67 router
violations; every sign-off figure equal). No level passes: the slice and
the expansion partition are SIGNOFF OPEN (every miss on the pending list),
and the top's run S9 is SIGNOFF FAIL: every design miss is on the pending
list, and it failed only on two pending rows that no longer fail (the
slice's LEF and the clock-pin slew, now removed) and on its record row,
whose setup figure moved from -222.2 ps (S5, on the tree-stage views) to
-173.9 ps. The layouts still have routing
violations where global routing overflowed (slice 1,310, expansion 67, top
2,847), the slice misses setup by 300 ps and the top by 112 ps at SS, and
flat timing (run FT2) fails at both corners. Since that rebuild the flow
has taken the second-pass changes of `runs/second_pass_trials.rst` (top
grid and bumps, expansion tree clusters and route repair, scan re-order and
scan port buffers, a hold budget for the lookup crossing); they have been
judged at placement, tree or global route only, and no level has been
routed with them.

## Targets and measured results

The figures below come from the commit and run named in each row. Runs are
listed in `runs/index.rst`, with records in `runs/` (the first pass to GDS
in `runs/first_pass.rst`). Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% derates (10% on the fakerams) and 25 ps of setup uncertainty unless
a row names another corner. The pictures are made by `make picture-LEVEL`
and `make picture-routed-LEVEL` and reduced in size for the documents.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput | 4 headers a cycle | 4.00 (`bench_headers_per_cycle`) | 82388ae, run F4 |
| Header-in to result-out latency | at most 17 cycles | 16 (`bench_latency_cycles`) | 82388ae, run F4 |
| Descriptor latency | exactly 4 cycles in every state | 4, checked in every cycle of all 12 bench runs | 82388ae, run F4 |
| Slots lost per configuration packet | 1 on each lane (R8) | 1.00 (`bench_config_slots_lost`) | 82388ae, run F4 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 30 and 20, slice 29 and 20, expansion 27 and 20 | 1946cb0, run V1 |
| Coverage | 90% of lines and branches | 100% and 100% at every level, one exclusion each in the slice and the top | 1946cb0, run V1 |
| Four-state simulation | no unknown control output after reset | pass | 83241bd, run V2 |
| Scan shift | every chain shifts | all 34 chains shift through the routed netlists of every level with no wrong bit | 83241bd, run V2 |
| Partition timing, extracted | met at SS and FF | slice: setup -300.0 ps (SS), hold -211.4 ps (FF); expansion: setup -31.7 ps, hold -32.0 ps (FF) (misses) | 8916e31, bde11b3, runs S4, S6 |
| Top timing on partition views | met at SS and FF | on the routed partition views: setup -111.6 ps, outputs -173.9 ps; hold -28.0 ps (SS), -43.5 ps (FF) (misses); on the tree-stage views (S5): setup -222.2 ps | 4fae07d, run S9 |
| Flat timing across both levels | met at SS and FF, extracted parasitics | setup -300.0 ps (SS), +2.0 ps (FF); hold -193.2 ps (SS), -211.4 ps (FF) (misses; worst paths inside the slices) | 4fae07d, run FT3 (FT2 on the tree-stage top: FF setup +55.4 ps) |
| Insertion delay, skew across the hierarchy | 595 ps, 100 ps | flat, routed: insertion 763.9 ps (SS) and 569.3 ps (FF); skew 282.7 ps (SS) and 264.8 ps (FF) (misses: the slices' s7 gated branch) | 4fae07d, run FT3 |
| Partition tree latency | common target within 10 ps | 360 ps target; ilm_slice 361.4 ps, ilm_expansion 352.3 ps after the tree (mean register arrival from the clock pin) | 85033bc, runs T3, T4 |
| H-tree tap spread | 20 ps at SS and FF | 17.5 ps (SS) and 15.9 ps (FF) over all 11 taps, at the partition clock pins and the local tree roots | 5a7d4cc, run H3 |
| Hold buffers | under 10% of cell area | ilm_slice 9.75%, ilm_expansion 12.65% (miss), pilica_ilm 9.22%; whole block 10.74% (miss) | 4fae07d, runs R5 to R7 |
| Utilization | slices 52%, expansion 54%, each within 2 points (routed) | ilm_slice 56.39%, ilm_expansion 58.76% (both over) | runs R3, R1 |
| Global route | no overflow | ilm_slice 2,978 edges, ilm_expansion 118, pilica_ilm 389 (442 on tree-stage views) | 4fae07d, runs R5 to R7 (G3, G6) |
| Static IR drop | 2.5% per rail (0.5% partitions, 2.0% top) | ilm_slice 1.01% (VDD), 0.71% (VSS); ilm_expansion 0.88%, 1.02%; pilica_ilm 19.5%, 17.2% in the sign-off, whose analyzer draws each partition's current at its middle row; 12.35%, 9.34% with the current spread (`scripts/top_ir.py`, trial IR1) (all over). The new top grid and bump array give 1.56% and 1.75% by the script on the placed top, not yet routed | runs S4, S6, S5; trials IR1, IR7 |
| SLVT share | at most 32% of cells | ilm_slice 12.7%, ilm_expansion 4.4%, pilica_ilm 2.0% | 83241bd, runs R1, R3, R4 |
| Channels, outline | channels at most 12 um; about 1:1.2, taller north-south | channels 10.0 um, strips 12.0 um; die 206.766 x 270.0 um (1:1.31) | 880ed0a, run P4 |
| Routing layers | partitions to M5, top to M7 | M5 and M7 (floorplan check) | 83241bd, run R4 |
| Scan chains | at most 1,000 flops | longest: slice 704, expansion 847, top 756 (own) | 83241bd, run R4 |
| DRC, LVS, GDS | clean | GDS at every level; router violations: slice 1,310, expansion 67, top 2,847 (2,636 on tree-stage views); sign-off drc: expansion pass, slice and top fail (spacing at the router violations); lvs shorts: slice 43, expansion 1, top 145 | 4fae07d, runs R5 to R7, S7 to S9 |

## What is closed and what is open

Closed:

- Specification, interface and review table, and the reference model with
  its generated bench cases.
- RTL of every level at full size, frozen at commit 00c4d35.
- `signoff run --only lock,design,bench,coverage,mutants` passes at every
  level; coverage is in CI.
- Every level has reached GDS and has full `signoff run` results. The first
  pass was built stage by stage (runs R1, R3 and R4), and `make signoff`
  then rebuilt every level from a clean checkout, ran the sign-off on each
  and the project's checks (runs R5 to R7, S7 to S9); `make handoff` wrote
  GDS, LEF, Liberty, netlist, SPEF and SDC of every level.
- The project's own checks are written and each was seen to fail on a bad
  input: utilization, floorplan, hold-buffer share, SLVT share, flat timing,
  tap spread, IR share, four-state simulation and scan shift (`runs/checks.rst`,
  `runs/targets.rst`, `runs/verification.rst`). All of them have run on the
  routed levels.
- Partition clock hooks (clock-gate sizing, fakeram clocks on the register
  tree, branch balancing, padding to the common latency) and the top's
  scripted H-tree with its tap report; the tap spread meets its limit.

Open, in order of importance:

- No level is signed off. The misses of the full runs are listed in
  `signoff/pending`.
- The top's row in `runs/signoff.csv` holds the figures of run S5 (on the
  tree-stage views), so its record check fails on the rebuilt top's better
  setup figure (run S9) until a full run with `--record` is made.
- The slice floorplan leaves 2,978 overflowed global-route edges (run G3),
  almost all on M2 to M4 over the macro columns rather than in the
  corridor. The detours that detailed routing then takes give 1,310
  violations, 0.56 ns of slew at the s7 gated branch, 222 ps of skew inside
  the slice, -300 ps of setup and -211 ps of hold (runs R3, S4, FT2).
- Two leaf nets of the expansion tree joined clock gates on both sides of
  a macro pair (118 overflowed edges, 67 shorts). The tree now clusters the
  gates within 30 um, which left no overflow in a global route of the
  first-pass placement (trial C1); the partition has not yet been routed
  with it.
- The top's static drop. The sign-off's analyzer draws each partition's
  whole current where the partition's M5 pins cross its middle row, which
  overstates the drop at the partition pins (specification, section 12.4).
  That item stays open with a 'tool:' reason, and `scripts/top_ir.py`
  (`make check-top-ir`) stands in: it spreads each partition's current
  over its pins and solves the analyzer's own network. On the first-pass
  grid it gives 12.35% (VDD) against the 2.0% share. The top grid now has
  M8 and M9 straps of 2.0 um at 6.0 um, M7 at half its old pitch and 35
  bumps (trial IR7: 1.56% and 1.75% on the placed top); it has not yet
  been routed. The partitions' own grids drop 0.7 to 1.0% against their
  0.5% share.
- The slice's tree stage holds 1,833 hold buffers, 1,488 of them in the
  north band; 600 of them serve the header inputs, whose minimum input
  delay (-33 ps) is still the estimate made before the trees existed
  (record, second-pass trials). They crowd the band and push slot
  registers into the channel and the east strip. Flipping the slice's
  macro rows did not help (trials O1, O2). The scan chains are now
  re-ordered by clock arrival after the tree (`flow/scripts/scan_reorder.tcl`),
  which cut the slice's hold buffers from 1,833 to 1,754 and the expansion
  partition's share from 11.89% to 9.99% at the tree stage (trials D1, F1).
  Against the partitions' own analyses, flat timing shows the header data
  arriving at least 27 ps and the lookup data at least 90 ps later than
  the -33 ps hold budget of the crossings (trial FP1). The lookup crossing
  now has a budget of its own (+30 ps), against which about 1,750 of the
  expansion partition's hold buffers at its stage 9 registers should go;
  not yet built.
- Hold buffers are 12.65% of the expansion partition's cell area and 10.80%
  of the whole block, and both partitions are 4 to 5 points over their
  utilization windows. No level has had timing repair after routing.
- The top's north strip (12 um) holds more east-west wiring than its
  tracks above the east column; global routing there left most of the
  top's 442 overflowed edges.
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
Python 3 with pytest and numpy, Icarus Verilog, and KLayout for pictures.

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
| `make targets` | hold buffers, SLVT share, flat timing, tap spread, IR share and the top's drop with the partitions' current spread (`make check-top-ir`) |
| `make abstract-cts-LEVEL` | partition views of the tree database, for a top built while a partition is in detailed routing |
| `make final-eco-LEVEL` | the scripted fixes to a routed level's filled database, then its final report and GDS |
| `make place-ilm_slice` and the like | ORFS stages of one level (`flow/flow.mk`) |
| `.ci/run` | what CI runs on every landing |
