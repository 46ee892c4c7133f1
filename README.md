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

![Routed top level, first pass](doc/pictures/pilica_ilm_routed.png)

**Status: not signed off.** No level passes `signoff`. The RTL, model and
testbench are complete at full size, and the RTL is frozen at commit
00c4d35 (specification, section 15), with one change since, named with its
reason in commit 69958d2 (the copy decision of the north station, from the
setup miss of run S9). The first pass reached GDS at every level and was
rebuilt from a clean checkout (runs R5 to R7 and S7 to S9, record
`runs/clean_rebuild.rst`); its layouts kept router violations where global
routing overflowed (slice 1,310, expansion 67, top 2,847) and missed setup,
hold, clock and IR targets. The closure pass has since redesigned the slice
floorplan from its data flow and moved the die to 218.322 x 260.82 um
(1:1.195), taken the macro clocks two tree levels above their registers,
derived the header crossing's hold budget from the first pass's trees, put
the expansion partition's scan pins at the row channel, and killed the last
four mutants (records `runs/closure_trials.rst`, `runs/mutants.rst`). These
were judged at the tree stage and global route (slice overflow 69 against
2,978, expansion 0; hold buffers 6.76% and 8.92%). `make signoff` was
then started from a fresh clone of commit 7e9077c (record
`runs/closure_rebuild.rst`): the slice routed with 265 router violations
(1,310 in the first pass) and its full sign-off run S10 misses setup by
46.9 ps and hold by 105.9 ps, with no timing repair after routing yet; the
expansion partition routed with one violation (67), and its sign-off run
S11 had reached setup -58.6 ps and hold -13.5 ps on 7 endpoints each, with
its drop inside the 1.0% share. The rest of that run, the top level and
the project's checks of this rebuild had not finished when this was
written, so the top's figures below are still the first pass's.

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
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 at every level (expansion 29 of 30 by the top's bench alone) | f0704e7, 69958d2, runs F5, F6 |
| Coverage | 90% of lines and branches | 100% and 100% at every level, one exclusion each in the slice and the top | 1946cb0, run V1 |
| Four-state simulation | no unknown control output after reset | pass | 83241bd, run V2 |
| Scan shift | every chain shifts | all 34 chains shift through the routed netlists of every level with no wrong bit | 83241bd, run V2 |
| Partition timing, extracted | met at SS and FF | slice: setup -46.9 ps (SS), hold -105.9 ps (FF) (misses; first pass -300.0 and -211.4 ps); expansion: setup -58.6 ps, hold -13.5 ps (FF), 7 endpoints each (misses; first pass -31.7 and -32.0 ps on 236 and 738) | 7e9077c, runs S10, S11 |
| Top timing on partition views | met at SS and FF | on the routed partition views: setup -111.6 ps, outputs -173.9 ps; hold -28.0 ps (SS), -43.5 ps (FF) (misses); on the tree-stage views (S5): setup -222.2 ps | 4fae07d, run S9 |
| Flat timing across both levels | met at SS and FF, extracted parasitics | setup -300.0 ps (SS), +2.0 ps (FF); hold -193.2 ps (SS), -211.4 ps (FF) (misses; worst paths inside the slices) | 4fae07d, run FT3 (FT2 on the tree-stage top: FF setup +55.4 ps) |
| Insertion delay, skew across the hierarchy | 595 ps, 100 ps | flat, routed: insertion 763.9 ps (SS) and 569.3 ps (FF); skew 282.7 ps (SS) and 264.8 ps (FF) (misses: the slices' s7 gated branch) | 4fae07d, run FT3 |
| Partition tree latency | common target within 10 ps | 360 ps target; ilm_slice 361.4 ps, ilm_expansion 352.3 ps after the tree (mean register arrival from the clock pin) | 85033bc, runs T3, T4 |
| H-tree tap spread | 20 ps at SS and FF | 17.5 ps (SS) and 15.9 ps (FF) over all 11 taps, at the partition clock pins and the local tree roots | 5a7d4cc, run H3 |
| Hold buffers | under 10% of cell area | ilm_slice 7.25% routed (R8; 9.75% in the first pass); ilm_expansion 11.27% routed (R9, miss; 8.92% at the tree stage of trial SE2, 12.65% in the first pass); pilica_ilm 9.22% (first pass); whole block not yet measured on the rebuild | 7e9077c, runs R8, R9; 4fae07d, run R7 |
| Utilization | slices 52%, expansion 54%, each within 2 points (routed) | ilm_slice 53.61% routed (R8; 56.39% in the first pass); ilm_expansion 54.95% routed (R9; 58.76% in the first pass) | 7e9077c, runs R8, R9 |
| Global route | no overflow | ilm_slice 216 edges (R8; 2,978 in the first pass), ilm_expansion 0 (R9), pilica_ilm 389 (first pass, run R7) | 7e9077c, runs R8, R9; 4fae07d, run R7 |
| Static IR drop | 2.5% per rail (1.0% partitions, 1.5% top) | ilm_slice 1.12% (VDD), 1.03% (VSS) (run S10, misses); ilm_expansion within 1.0% (run S11); pilica_ilm 19.5%, 17.2% in the sign-off, whose analyzer draws each partition's current at its middle row; 12.35%, 9.34% with the current spread (`scripts/top_ir.py`, trial IR1) (all over). The new top grid and bump array give 1.56% and 1.75% by the script on the placed first-pass top, not yet routed | runs S10, S11, S5; trials IR1, IR7 |
| SLVT share | at most 32% of cells | ilm_slice 12.7%, ilm_expansion 4.4%, pilica_ilm 2.0% | 83241bd, runs R1, R3, R4 |
| Channels, outline | channels at most 12 um; about 1:1.2, taller north-south; die area at most 57,000 um2 | channels 10.008 to 10.056 um, strips 12.0 and 12.012 um; die 218.322 x 260.82 um (1:1.195), 56,943 um2 | 4ec78b5 (specification, section 10.1) |
| Routing layers | partitions to M5, top to M7 | M5 and M7 (floorplan check) | 83241bd, run R4 |
| Scan chains | at most 1,000 flops | longest: slice 704, expansion 847, top 756 (own) | 83241bd, run R4 |
| DRC, LVS, GDS | clean | slice (rebuild): GDS, 265 router violations (1,310 in the first pass), sign-off drc fails at the corridor mouth, 19 lvs shorts (43); first pass: expansion 67 router violations and 1 lvs short, top 2,847 and 145 | 7e9077c, runs R8, S10; 4fae07d, runs R6, R7, S8, S9 |

## What is closed and what is open

Closed:

- Specification, interface and review tables, the integration datasheet
  (`doc/integration.rst`), and the reference model with its generated
  bench cases.
- RTL of every level at full size, frozen at commit 00c4d35, with the one
  change of commit 69958d2.
- `signoff run --only lock,design,bench,coverage,mutants` passes at every
  level, with 30 of 30 mutants caught at each (the four survivors of the
  first pass now have tests, `runs/mutants.rst`); coverage is in CI.
- The locked limits of the closure pass are copied in: the static drop is
  shared 1.0% inside a partition and 1.5% at the top, which
  `scripts/ir_share.py` and `scripts/top_ir.py` read from the limits.
- The slice floorplan from its data flow, with its cut-line table and an
  independent review (specification, section 10.3; review, section 4), and
  the die at 1:1.195 inside the 57,000 um2 goal.
- The project's own checks are written and each was seen to fail on a bad
  input: utilization, floorplan, hold-buffer share, SLVT share, flat timing,
  tap spread, IR share, the top's drop with the partitions' current spread,
  four-state simulation and scan shift (`runs/checks.rst`,
  `runs/targets.rst`, `runs/verification.rst`).

Open, in order of importance:

- No level is signed off. The misses of the full runs are listed in
  `signoff/pending`, which holds the slice's figures of run S10 and the
  first pass's for the other levels.
- The slice's global route keeps a small overflow where the node channel's
  north-south wiring meets the corridor (69 edges after 20 iterations in
  trial SF8; a wider corridor, trial SF10, made it worse). The bank select
  of the node read data is placed east of node B, so 128 raw macro outputs
  cross the column (review finding F1). The east strip is dense (F2).
- Hold buffers: the slice's stage transfers between gated branches still
  take about 610 of its tree-stage buffers (trial SF6); the branch balance
  is now within 10 ps. The reset and scan inputs keep the -33 ps estimate.
  The routed expansion partition holds 11.27% (run R9) against 8.92% after
  its tree: its repair on the global route added about 1,600 buffers.
- The post-route ECO stage (`flow/scripts/eco_route.tcl`) is written and
  was tried on the first pass's routed expansion partition; it is not yet
  part of `make signoff`, since its detailed route took as long as a full
  one (trial EC1). The slice's hold misses after routing (stage transfers
  between gated branches, run S10) are what it must take first.
- The top: on the new outline its global route still overflows on 332
  edges, 111 of the reported 151 east-west in the north strip (run R10),
  after the per-lane copy register; the strip's east-west wiring must be
  counted against its tracks. The output paths of the south station (run
  S9, -155 ps on `res2_stack`) need the lane registers placed at their
  pins. The H-tree and the tap report are to be measured on the routed top.
- The top's static drop stays open with a 'tool:' reason: the sign-off's
  analyzer draws each partition's whole current where the partition's M5
  pins cross its middle row (specification, section 12.4), and
  `scripts/top_ir.py` (`make check-top-ir`) stands in. The new grid and 35
  bumps gave 1.56% and 1.75% by the script on the placed first-pass top
  (trial IR7), against the 1.5% share; not yet measured routed.
- The slice's grid drops 1.12% (VDD) and 1.03% (VSS) against the 1.0%
  share, worst at the east strip (run S10); the expansion partition's is
  within it (run S11).
- Review findings F2, F3, F6, F7 and F8 (slice floorplan) are open, and the
  hand-off writes one SPEF per level rather than one per corner.
- The plan's mirrored-edge rule is listed as misstating the requirements,
  unchanged (the locked `cells` limits are the size check's planned
  ceiling and are not a misstatement).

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
| `make eco-route-LEVEL` | setup, hold and design-rule repair on a routed level's database, with only the changed cells' nets routed again (not yet a stage of `make signoff`) |
| `make final-eco-LEVEL` | the scripted fixes to a routed level's filled database, then its final report and GDS |
| `make place-ilm_slice` and the like | ORFS stages of one level (`flow/flow.mk`) |
| `.ci/run` | what CI runs on every landing |
