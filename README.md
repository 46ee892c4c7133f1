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

**Status: not signed off.** No level passes `signoff`, and no `make
signoff` from a clean checkout has been run since the changes below. The
RTL, model and testbench are complete at full size, and the RTL is frozen
at commit 00c4d35 (specification, section 15), with one change since,
named with its reason in commit 69958d2. The first pass reached GDS at
every level (record `runs/clean_rebuild.rst`). The closure pass
redesigned the slice floorplan from its data flow, moved the die to
218.322 x 260.82 um (1:1.195) and was rebuilt from a clean clone of
commit 7e9077c (record `runs/closure_rebuild.rst`: slice setup -46.9 ps
and hold -105.9 ps after 265 router violations at the corridor's mouth).
Its second round (record `runs/closure_round2.rst`) turned the slice's
lower node macros over, so that all node read data leaves next to the
corridor's mouth, and the slice now routes globally without overflow. Its
latest sign-off run S13 (slice built to GDS as run R12 from commit
231984c, on the synthesized netlist of the rebuild) passes 21 checks,
among them clocks, crossings, equivalence and the bench, finds its drc
and lvs clean, and misses setup by 41.0 ps, hold by 7.1 ps, the VSS drop
share by 0.05 points and the slew limit on 8 pins, with 1 router
violation beside an adjacency macro (run S12 on the placement of R11:
setup -6.1 ps, hold -12.6 ps). The same round balanced the partition
clock branches to a fixed
target (expansion partition: hold buffers 7.52% after the tree against
9.94%), put delay cells behind the scan inputs, made the post-route ECO a
checked stage of the flow, and at the top placed the north pins over the
columns they feed (global route: 2 overflowed edges against 151),
balanced the H-tree taps (10.9 ps at SS, 10.1 ps at FF, tree stage) and
put the descriptor stages back into their strips (top hold buffers 9.27%,
tree stage). The top has not been built to GDS on the new outline, so its
figures below are still the first pass's. `.ci/run` passed 11 of 11 checks
on a clean clone of commit 97f6a4b; the commits after it change the
post-route ECO script, which CI does not run, and documents.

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
| Partition timing, extracted | met at SS and FF | slice: setup -41.0 ps (SS, 49 endpoints), hold -7.1 ps (FF, 19 endpoints) in S13; setup -6.1 ps, hold -12.6 ps in S12 on another placement (misses; S10 -46.9 and -105.9 ps, first pass -300.0 and -211.4 ps); expansion: setup -58.6 ps, hold -13.5 ps (FF), 7 endpoints each (misses) | 231984c, run S13 (slice R12); c228e37, run S12 (R11); 7e9077c, run S11 |
| Top timing on partition views | met at SS and FF | on the routed partition views: setup -111.6 ps, outputs -173.9 ps; hold -28.0 ps (SS), -43.5 ps (FF) (misses); on the tree-stage views (S5): setup -222.2 ps | 4fae07d, run S9 |
| Flat timing across both levels | met at SS and FF, extracted parasitics | setup -300.0 ps (SS), +2.0 ps (FF); hold -193.2 ps (SS), -211.4 ps (FF) (misses; worst paths inside the slices) | 4fae07d, run FT3 (FT2 on the tree-stage top: FF setup +55.4 ps) |
| Insertion delay, skew across the hierarchy | 595 ps, 100 ps | flat, routed: insertion 763.9 ps (SS) and 569.3 ps (FF); skew 282.7 ps (SS) and 264.8 ps (FF) (misses: the slices' s7 gated branch) | 4fae07d, run FT3 |
| Partition tree latency | common target within 10 ps | 360 ps target; ilm_slice 361.4 ps, ilm_expansion 352.3 ps after the tree (mean register arrival from the clock pin) | 85033bc, runs T3, T4 |
| H-tree tap spread | 20 ps at SS and FF | first pass, routed: 17.5 ps (SS) and 15.9 ps (FF) over all 11 taps; new outline, tree stage with the taps balanced: 10.9 ps (SS) and 10.1 ps (FF) (25.7 and 21.7 ps before); not yet measured on a routed top | 5a7d4cc, run H3; 11287ff, trial TP2 |
| Hold buffers | under 10% of cell area | ilm_slice 8.09% routed (R12; 7.81% in R11, 9.75% in the first pass); ilm_expansion 11.27% routed (R9, miss), 7.52% at the tree stage with the fixed balance target (trial SE3); pilica_ilm 9.27% at the tree stage of the new outline (trial TP4; 9.22% routed in the first pass); whole block not yet measured | 231984c, run R12; 7e9077c, run R9; 60f094a, trial SE3; 2cfd12f, trial TP4 |
| Utilization | slices 52%, expansion 54%, each within 2 points (routed) | ilm_slice 54.24% routed (R12, miss by 0.24 points; 54.10% in R11, 53.61% in R8); ilm_expansion 54.95% routed (R9; 58.76% in the first pass) | 231984c, run R12; 7e9077c, run R9 |
| Global route | no overflow | ilm_slice 0 (R11, R12; 216 in R8, 2,978 in the first pass), ilm_expansion 0 (R9), pilica_ilm 2 overflowed edges on the new pins (trial TP1, on the routed views of R8 and R9; 151 in R10) | c228e37, 231984c, runs R11, R12; 7e9077c, run R9; 83c2786, trial TP1 |
| Static IR drop | 2.5% per rail (1.0% partitions, 1.5% top) | ilm_slice 0.98% (VDD), 1.05% (VSS) (run S13, VSS misses; 0.96% and 1.15% in S12); ilm_expansion 0.48% and 0.50% (run S11); pilica_ilm 19.5%, 17.2% in the sign-off, whose analyzer draws each partition's current at its middle row; 12.35%, 9.34% with the current spread (`scripts/top_ir.py`, trial IR1) (all over). The new top grid and bump array give 1.56% and 1.75% by the script on the placed first-pass top, not yet routed | runs S13, S12, S11, S5; trials IR1, IR7 |
| SLVT share | at most 32% of cells | ilm_slice 12.7%, ilm_expansion 4.4%, pilica_ilm 2.0% | 83241bd, runs R1, R3, R4 |
| Channels, outline | channels at most 12 um; about 1:1.2, taller north-south; die area at most 57,000 um2 | channels 10.008 to 10.056 um, strips 12.0 and 12.012 um; die 218.322 x 260.82 um (1:1.195), 56,943 um2 | 4ec78b5 (specification, section 10.1) |
| Routing layers | partitions to M5, top to M7 | M5 and M7 (floorplan check) | 83241bd, run R4 |
| Scan chains | at most 1,000 flops | longest: slice 704, expansion 847, top 756 (own) | 83241bd, run R4 |
| DRC, LVS, GDS | clean | slice: GDS, drc and lvs clean, 1 router violation at an adjacency macro's clock-pin corner (S13; S12 4 and 1 short, S10 265 and 19); expansion: 1 router violation, lvs clean (R9, S11); top, first pass: 2,847 router violations and 145 lvs shorts | 231984c, run S13; c228e37, run S12; 7e9077c, runs R9, S11; 4fae07d, runs R7, S9 |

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

- No level is signed off, and no clean `make signoff` has been run since
  the second round. The misses of the latest runs are listed in
  `signoff/pending`: the slice's from run S13, the expansion partition's
  from S11 and the top's from the first pass.
- The slice (run S13): setup -41.0 ps on the stage transfer from
  `read_slot` to `s7_slot` (S12 on another placement: -6.1 ps on header
  inputs behind the hold delay cells for the -21 ps budget); hold -7.1 ps
  on scan hops; 8 pins over the slew limit (the 20% repair margin of
  commit b87688a is not yet built); the VSS drop at the east strip's rail
  ends beside the adjacency macros (1.05%; straps at 2.7 um across the
  slice overflowed global routing, trial R13); 1 router violation at an
  adjacency macro's clock-pin corner; utilization 54.24%, 0.24 points over
  its window.
- The post-route ECO is a stage of the flow with a check after it, but has
  not yet improved a level. On the slice (run R11) it took setup from +5.3
  to -62.3 ps, since the repair does not know the new nets' wires, and its
  result was set aside; the check now does so by itself. Its detailed route
  visits the whole partition (40 minutes for the slice, about an hour for
  the expansion partition), and it stopped on a pin without access point
  (trial SE3), which it now clears and routes again. On the slice of run
  R12 it met hold and improved setup, and its check set it aside for two
  more slew pins.
- The expansion partition: the fixed balance target brings its hold buffers
  to 7.52% at the tree stage (trial SE3), not yet signed off; sign-off run
  S11 of the rebuild misses setup by 58.6 ps and hold by 13.5 ps on 7
  endpoints each, and the slew limit on 42 scan-enable pins.
- The top has not been built to GDS on the new outline. At its tree stage
  (trial TP4) setup misses by 161 ps: on the partitions' `scan_en` pins,
  which the flow's constraints time within one functional period, and by
  93 ps on lane 0's stack registers, behind a 114 ps delay cell that hold
  repair put on a header input of the decode. The tap report, the routed
  taps and flat timing are to be measured on the routed top.
- The top's static drop stays open with a 'tool:' reason: the sign-off's
  analyzer draws each partition's whole current where the partition's M5
  pins cross its middle row (specification, section 12.4), and
  `scripts/top_ir.py` (`make check-top-ir`) stands in. Tried again with
  the sign-off command of this machine on the first pass's top, whose
  outline predates the bump array, the item could not run (a bump source
  lies on no wire of that layout), so it waits for a routed top.
- Review findings F2, F3, F6, F7 and F8 (slice floorplan) are open, and
  G2 (review, section 5): the north pins of lanes 2 and 3 take their
  fields in the mirrored order, which the chip's parser must adopt or the
  reversal falls in the chip's channel. The hand-off writes one SPEF per
  level rather than one per corner.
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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make checks` | the project's own checks on the built levels |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner and the constraints of each mode of every level, with a manifest, in `build/handoff` (integration notes, section 9) |
| `make tap-report` | the H-tree tap report of the routed top at SS and FF (`htree_taps_routed.rpt` in the top's reports) |
| `make four-state`, `make scan-shift` | four-state simulation, scan shift through every chain |
| `make targets` | hold buffers and the block's cell count, SLVT share, flat timing in `func` and `shift` at SS and FF, tap spread, IR share and the top's drop with the partitions' current spread (`make check-top-ir`) |
| `make abstract-cts-LEVEL` | partition views of the tree database, for a top built while a partition is in detailed routing |
| `make eco-route-LEVEL` | the post-route ECO by hand: setup, hold and design-rule repair on a routed level's database, with only the changed cells' nets routed again (a stage of every level's build, kept only when timing comes out better) |
| `make final-eco-LEVEL` | the scripted fixes to a routed level's filled database, then its final report and GDS |
| `make place-ilm_slice` and the like | ORFS stages of one level (`flow/flow.mk`) |
| `.ci/run` | what CI runs on every landing |
