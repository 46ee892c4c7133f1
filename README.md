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

![Routed top level of the new outline, run RT9: partitions, channels and strips](doc/pictures/pilica_ilm_cells_rt9.png)

**Status: the partitions are signed off, the top is not.** `ilm_slice`
and `ilm_expansion` each pass every check of `signoff` (SIGNOFF PASS, runs
S28 and S29), on databases that this project's flow built, in worktrees of
the build; the top `pilica_ilm` misses several targets, and no `make
signoff` from a clean checkout has run to its end. The RTL, model and
testbench are complete at full size, and the RTL is frozen at commit
00c4d35 (specification, section 15), with one change since, named with its
reason in commit 69958d2. The first pass reached GDS at every level
(record `runs/clean_rebuild.rst`), and the closure pass redesigned the
slice floorplan from its data flow and moved the die to 218.322 x 260.82
um (1:1.195) (records `runs/closure_rebuild.rst` and
`runs/closure_round2.rst`). The fifth round rebuilt the post-route ECO
(record `runs/closure_round5.rst`), and the sixth added threshold swaps
timed on the sign-off command's own extraction (record
`runs/closure_round6.rst`):

- `ilm_slice` (ECO EC10 on run R19, swaps EC14, sign-off S28 with
  `--record`, commit 864c61e): SIGNOFF PASS, 27 checks. Setup +2.1 ps at
  SS, hold +4.0 ps at FF, drop 0.44% (VDD) and 0.48% (VSS), drc, lvs and
  routing clean.
- `ilm_expansion` (ECO EC13 on run R21, swaps EC15, sign-off S29 with
  `--record`, commit 864c61e): SIGNOFF PASS, 27 checks. Setup +2.4 ps at
  SS, hold +2.2 ps at FF, drop 0.51% and 0.54%, drc, lvs and routing
  clean.
- `pilica_ilm`: the global route now takes the clock's upper levels
  first and holds their tracks (flow/scripts/htree_route.tcl), and repairs
  again after its final route. Its best routed database is RT9 (commit
  13b5e20, RT6's placement on the views of EC14 and EC15): overflow 11
  (RT6: 231), 2 router violations and no short after twenty passes, and
  the sign-off command's checks (run S32, not a full sign-off) read setup
  -96.3 ps at SS, outputs -54.4 ps, hold -9.9 ps at FF, port skew 30.9 ps
  (passes; RT6 97.6 ps), 151 slew pins on the north strip's scan-enable
  wiring and 3 LVS shorts; levels, clocks and routing shorts pass, and
  macros fails only because RT8 and RT9 reused RT6's placement, whose
  partition masters carry the LEFs of R19 and R21. On RT8, routed the same
  way without the second repair, the taps spread over 26.2 ps at SS and
  12.2 ps at FF (RT6: 70.4 and 57.8 ps). The top's hold buffers take 8.16%
  of its cells. Its post-route ECO and drc have not been run. The top's
  drop stands at 1.69% (VDD) and 2.08% (VSS) by the stand-in script against
  its 1.5%, set by the top's own cells (run S30).

`.ci/run` passed 11 of 11 checks on a clean clone of commit 0bdad30, with
an empty HOME; the commit after it changes only this line.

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
| Partition timing, extracted | met at SS and FF | slice: setup +2.1 ps (SS), hold +4.0 ps (FF) (S24 before the swaps: -3.7 ps and +4.0 ps; first pass -300.0 and -211.4 ps); expansion: setup +2.4 ps (SS), hold +2.2 ps (FF) (S25: -2.8 and +3.3 ps; S19: +1.6 and -16.7 ps) | 864c61e, runs S28 (EC14), S29 (EC15); b4b7437, run S24; 55d4a41, run S25 |
| Top timing on partition views | met at SS and FF | routed with the clock routed first and repaired after the final global route: setup -96.3 ps (SS, 170 endpoints), outputs -54.4 ps; hold -8.8 ps (SS), -9.9 ps (FF, 134 endpoints) (misses; RT8, S31: -98.9, -194.5, -11.4 and -13.1 ps; RT6, S26: -141.0, -53.6, -12.0 and -30.2 ps) | bdca4ae, runs RT9, S32; dc3bf02, runs RT8, S31; 681151d, runs RT6, S26 |
| Flat timing across both levels | met at SS and FF, extracted parasitics | new outline, func mode: setup -143.4 ps (SS), +73.5 ps (FF); hold -31.9 ps (SS), -30.2 ps (FF); shift mode: hold -39.3 ps (SS), -30.2 ps (FF) (misses; 7 drivers without parasitics, buffers that the scan re-ordering left without a load, also fail the check); first pass: setup -300.0 and +2.0 ps, hold -193.2 and -211.4 ps | 7bd9882, run FT5 (RT6, EC14, EC15); 4fae07d, run FT3 |
| Insertion delay, skew across the hierarchy | 595 ps, 100 ps | flat, routed, new outline: insertion 712.2 ps (SS) and 470.1 ps (FF); skew 169.1 ps (SS) and 139.4 ps (FF) (misses: the H-tree's detoured branches and the top's south-west tree); first pass 763.9 and 282.7 ps (SS) | 7bd9882, run FT5; 4fae07d, run FT3 |
| Partition tree latency | common target within 10 ps | 360 ps target; ilm_slice 361.4 ps, ilm_expansion 352.3 ps after the tree (mean register arrival from the clock pin) | 85033bc, runs T3, T4 |
| H-tree tap spread | 20 ps at SS and FF | routed top with the clock routed first: 26.2 ps (SS, miss), 12.2 ps (FF) (7.0 and 9.1 ps at its global route); insertion to the partitions' registers 581 ps (SS); RT6 (plain route): 70.4 and 57.8 ps | e84adea, run RT8 (`make check-taps`); 681151d, run RT6 |
| Hold buffers | under 10% of cell area | ilm_slice 7.00% routed (EC14, the ECO's delay cells counted); ilm_expansion 8.94% routed (EC15); pilica_ilm 8.16% routed (RT9; RT8 8.14%, RT6 10.75%) | 864c61e, runs EC14, EC15; 13b5e20, run RT9 |
| Utilization | slices 52%, expansion 54%, each within 2 points (routed) | ilm_slice 53.73% routed (EC14; 53.47% in R19); ilm_expansion 53.53% routed (EC15; 53.57% in R21) | 864c61e, runs EC14, EC15 |
| Global route | no overflow | ilm_slice 0 (R19; 19 at the corridor mouth in trials R14 and R18, 2,978 in the first pass); ilm_expansion 0 (R21); pilica_ilm 11 overflow units with the clock routed first (RT8, miss; RT6: 231, R17: 2,984 overflowed edges) | 598a76e, run R19; 952f590, run R21; e84adea, run RT8 |
| Static IR drop | 2.5% per rail (1.0% partitions, 1.5% top) | ilm_slice 0.44% (VDD), 0.48% (VSS) (S28); ilm_expansion 0.51% and 0.54% (S29); pilica_ilm on the new grid and 35 bumps, routed: 1.69% (VDD) and 2.08% (VSS) by the stand-in `scripts/top_ir.py` (miss, the top's own cells); the sign-off's analyzer, which draws each partition's whole current at its centre, reads 6.78% and 6.13% ('tool:' row; first pass 19.5% and 17.2%) | 864c61e, runs S28, S29; 9b38197, run S30 on RT6 |
| SLVT share | at most 32% of cells | ilm_slice 15.6%, ilm_expansion 4.8%, pilica_ilm 2.5% (routed, EC14, EC15 and RT9) | 864c61e, runs EC14, EC15; 13b5e20, run RT9 |
| Channels, outline | channels at most 12 um; about 1:1.2, taller north-south; die area at most 57,000 um2 | channels 10.008 to 10.056 um, strips 12.0 and 12.012 um; die 218.322 x 260.82 um (1:1.195), 56,943 um2 | 4ec78b5 (specification, section 10.1) |
| Cells and power | about 112,000 cells and 28 SRAM macros; power per level on the workload | block, placed: 104,140 standard cells (4 x 11,282 + 36,524 + 22,488, every slice counted, taps and fillers left out) and 28 SRAM macros; workload power at TT: ilm_slice 42.63 mW (S28), ilm_expansion 66.09 mW (S29), pilica_ilm 268.08 mW with the partitions (31.46 mW in its own cells; S32, not a sign-off) | 864c61e, runs S28, S29; bdca4ae, runs RT9, S32 |
| Routing layers | partitions to M5, top to M7 | M5 and M7 (floorplan check) | 83241bd, run R4 |
| Scan chains | at most 1,000 flops | longest: slice 704, expansion 847, top 756 (own) | 83241bd, run R4 |
| DRC, LVS, GDS | clean | slice: GDS, drc and lvs clean, no router violation (S28); expansion: GDS, drc and lvs clean, no router violation (S29); top, routed with the clock routed first: 2 router violations (metal spacing at supply straps in the north strip), no router short (RT9, miss; RT8: 12 and 1, RT6: 17 and 5), lvs: no open, 3 shorts of top wires into partitions (S32; RT8 5, RT6 8, first pass 145); drc not run on it | 864c61e, runs S28, S29; bdca4ae, runs RT9, S32 |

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
- The hand-off (`make handoff`) writes, for every level, GDS, LEF,
  Liberty at SS, TT and FF (one corner a session), the netlist, SPEF by
  corner and each mode's constraints resolved on the routed netlist, with
  a manifest; the partitions' port budgets by mode are tabled in the
  specification, section 13.3. It has not yet been run on the new outline.
- The post-route ECO is a scripted stage of every level
  (`flow/scripts/eco_route.tcl`): design rules and setup by threshold
  swaps that keep every wire, hold by delay cells of its own ahead of each
  failing endpoint on the extracted parasitics, a reroute of only the
  changed nets and of those in the router's violations, and a judgement
  that sets the round aside if any check gets worse (record, closure fifth
  round, section 1).
- The project's own checks are written and each was seen to fail on a bad
  input: utilization, floorplan, hold-buffer share, SLVT share, flat timing,
  tap spread, IR share, the top's drop with the partitions' current spread,
  four-state simulation and scan shift (`runs/checks.rst`,
  `runs/targets.rst`, `runs/verification.rst`).

Open, in order of importance:

- The top is not signed off, and no clean `make signoff` has run to its
  end, so the partitions' SIGNOFF PASS rests on runs in the build's
  worktrees (S28, S29), not on one clean run. The top's misses are listed
  in `signoff/pending`, renewed from S32 (RT9), RT8, S30 and FT5.
- The top (RT9, S32): setup -96.3 ps at SS on the header inputs into the
  north station, outputs -54.4 ps, hold -9.9 ps at FF on 134 endpoints,
  151 slew pins on the north strip's scan-enable wiring, 2 router
  violations and 3 LVS shorts of top wires into partitions. The routed taps
  (measured on RT8) spread over 26.2 ps at SS, where the west taps came out
  about 13 ps later than at global route. The post-route ECO, drc, flat
  timing on RT8 or RT9 and a full sign-off of the top have not been run.
  Flat timing (FT5, on RT6) reads setup -143.4 ps, hold -31.9 ps at SS and
  -30.2 ps at FF in the func mode and -39.3 and -30.2 ps in the shift mode,
  skew 169.1 ps. The hand-off ran on RT6 (HF1), whose GDS holds the
  partitions' layouts of EC10 and EC13.
- The partitions' margins are small: setup +2.1 and +2.4 ps, hold +4.0
  and +2.2 ps (S28, S29). Their last step is a threshold swap timed on the
  sign-off command's own extraction (`make swap-LEVEL`), since the flow
  chose the ports' reference register before its parasitics were read
  (record, closure sixth round, section 1); the post-route ECO now reads
  them first, and has not been run again since.
- The post-route ECO is judged by setup, hold, slew and the router's
  violations, not by the clock pins; its hold step skips an endpoint whose
  setup slack cannot take a delay cell (FLW-0969).
- The top's static drop stays open with a 'tool:' reason: the sign-off's
  analyzer draws each partition's whole current at one point in the
  partition's middle (specification, section 12.4), and
  `scripts/top_ir.py` (`make check-top-ir`) stands in. Tried again on RT6
  with the views of the partitions' signed-off runs (S30), the analyzer
  reads 6.78% (VDD) at the expansion partition's centre; with the views of
  older runs (S26) it had counted the partitions with no power. The
  stand-in reads 1.69% and 2.08% on S30's powers, a miss of the top's own
  grid in the north strip and the west channel.
- Review finding F6 is done for the slice; in the expansion partition the
  two markers at a binding macro's pin edge are mended by the post-route
  ECO's reroute (EC11, EC13, S25, S29), while the pin edge itself is unchanged.
  F8 (slice contexts) and G2 (review, section 5) are open: the north pins of lanes 2 and 3 take
  their fields in the mirrored order, which the chip's parser must adopt
  or the reversal falls in the chip's channel. F2 is measured (the east
  strip's cells take 60.9% of its row area) and not changed.
- `runs/signoff.csv` holds the slice's figures of S28 and the expansion
  partition's of S29 (`--record`); the top's rows are older.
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
