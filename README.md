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

![Routed top level, run RT11d: partitions, channels and strips](doc/pictures/pilica_ilm_cells_rt11d.png)

**Status: the partitions are signed off, the top is not.** `ilm_slice`
and `ilm_expansion` each pass every check of `signoff` (SIGNOFF PASS, runs
S28 and S29), on databases that this project's flow built, in worktrees of
the build; the top `pilica_ilm` misses several targets (SIGNOFF FAIL, run
S39 on RT11d: every miss is on the pending list, and the run failed only
on the pending row of the drc rules, which no longer failed and is now
removed), and no `make signoff` from a clean
checkout has run to its end. The
RTL, model and testbench are complete at full size, and the RTL is frozen
at commit 00c4d35 (specification, section 15), with one change since,
named with its reason in commit 69958d2. The first pass reached GDS at
every level (record `runs/clean_rebuild.rst`), and the closure pass
redesigned the slice floorplan from its data flow and moved the die to
218.322 x 260.82 um (1:1.195) (records `runs/closure_rebuild.rst` and
`runs/closure_round2.rst`). The fifth round rebuilt the post-route ECO,
the sixth added threshold swaps timed on the sign-off command's own
extraction, the seventh built the top again on the partitions' final
views, the eighth traced the top's routing hotspot and tried the
post-route ECO on it, and the ninth traced the top's detoured routes
and its hold drift and ran a full sign-off run on RT11d (records
`runs/closure_round5.rst` to `runs/closure_round9.rst`):

- `ilm_slice` (ECO EC10 on run R19, swaps EC14, sign-off S28 with
  `--record`, commit 864c61e): SIGNOFF PASS, 27 checks. Setup +2.1 ps at
  SS, hold +4.0 ps at FF, drop 0.44% (VDD) and 0.48% (VSS), drc, lvs and
  routing clean.
- `ilm_expansion` (ECO EC13 on run R21, swaps EC15, sign-off S29 with
  `--record`, commit 864c61e): SIGNOFF PASS, 27 checks. Setup +2.4 ps at
  SS, hold +2.2 ps at FF, drop 0.51% and 0.54%, drc, lvs and routing
  clean.
- `pilica_ilm`: its best database is RT11d (the top at placement density
  0.60, commit f9909ac; routed to one router violation and no short),
  finished without the post-route ECO. The full sign-off run S39 on it
  (commit e0e0fa1) passes 23 groups, lvs, bench, gatesim, mutants and drc
  on its 119 windows among them, and leaves open: setup -68.7 ps at SS on
  the scan inputs into slice 2, outputs -68.2 ps on lanes 2 and 3, hold
  -6.9 ps at SS and -7.6 ps at FF (87 endpoints), 98 slew pins (the result
  outputs of lane 2, up to 756.7 ps), one clock pin at 63.5 ps at TT, one
  router violation, the drop (a 'tool:' row; the stand-in script reads
  1.62% / 1.96% against 1.5%) and the record. Flat timing on it (FT7)
  reads setup -133.4 ps at SS, hold -27.1 ps at SS and -17.6 ps at FF,
  skew 112.3 ps and insertion 624.0 ps at SS. Its post-route ECO needs
  474 cells against the stage's 400 (EC18, EC19): about 200 slew buffers
  on routes that the global route took round the congestion (the result
  outputs of lane 2 run about 270 um for pins 110 um apart, some along the
  0.3 um column between slice 3 and the die's edge, which the resizer's
  Steiner-tree buffering does not see), and about 200 hold cells on a
  drift of up to 11.7 ps between the global route's wires and the routed
  ones. The result nets route directly when routed alone (probe GP3); the
  detours come from the east channel's vertical tracks being taken. Six
  trials (RT12: design rules repaired again on the final
  routes; RT12b: 12 ps of hold margin in the last repair; RT13: the
  columns between the slices and the die's edge blocked, routed and
  checked in part by S41; RT14: every other edge pin on M7; RT15: 35% of
  M2 to M5 held back at global route; RT16: 40% of the channels' M3 and
  M5 held back) did not improve on RT11d and were rejected (record,
  closure ninth round). The
  ECO's hold margin for input-port paths at the top is now 6 ps, since the
  flow's extraction reads those paths within 1 ps of sign-off's there.

`.ci/run` passed 11 of 11 checks on a clean clone of commit 2d210d5, with
an empty HOME, in 667 s (beside a global-route trial; 400 s on aacb0b9
alone); the commits after it change only the records and this README.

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
| Top timing on partition views | met at SS and FF | RT11d (density 0.60), routed, no post-route ECO: setup -68.7 ps (SS, 8 endpoints, the scan input into slice 2), outputs -68.2 ps (19 endpoints), hold -6.9 ps (SS), -7.6 ps (FF, 87 endpoints) (misses; S36, timing groups only, and S39, the full run, the same); RT10, built again on the final views, routed, before the post-route ECO: setup -37.5 ps (SS, 20 endpoints), outputs -65.4 ps (9 endpoints); hold -17.0 ps (SS), -12.9 ps (FF, 176 endpoints) (misses; RT9, S32: -96.3, -54.4, -8.8 and -9.9 ps; RT6, S26: -141.0, -53.6, -12.0 and -30.2 ps) | trial of f9909ac, runs RT11d, S36; e0e0fa1, run S39; 935dc5c, runs RT10, S35; bdca4ae, runs RT9, S32; 681151d, runs RT6, S26 |
| Flat timing across both levels | met at SS and FF, extracted parasitics | RT11d without its ECO (FT7), func mode: setup -133.4 ps (SS, 48 endpoints, the scan inputs into slice 2), +55.9 ps (FF); hold -27.1 ps (SS), -17.6 ps (FF); shift mode: hold -27.1 ps (SS), -17.6 ps (FF) (misses; 1 driver without parasitics); RT10 before its ECO (FT6), func mode: setup -90.9 ps (SS), +88.8 ps (FF); hold -36.2 ps (SS), -21.7 ps (FF); shift mode: hold -36.2 ps (SS), -21.3 ps (FF) (misses; 1 driver without parasitics, the expansion partition's dead scan buffer, also fails the check); RT6 (FT5): setup -143.4 ps, hold -31.9 and -30.2 ps; first pass: setup -300.0 and +2.0 ps, hold -193.2 and -211.4 ps | e0e0fa1, run FT7; 935dc5c, run FT6 (RT10, EC14, EC15); 7bd9882, run FT5; 4fae07d, run FT3 |
| Insertion delay, skew across the hierarchy | 595 ps, 100 ps | flat, routed, RT11d (FT7): insertion 624.0 ps (SS) and 405.5 ps (FF), skew 112.3 ps (SS) and 80.3 ps (FF) (misses at SS); RT10 (FT6): insertion 630.9 ps (SS) and 405.0 ps (FF); skew 115.9 ps (SS) and 78.3 ps (FF) (misses at SS: the expansion partition's registers earliest, the top's latest); RT6 (FT5): 712.2 and 169.1 ps; first pass 763.9 and 282.7 ps (SS) | e0e0fa1, run FT7; 935dc5c, run FT6; 7bd9882, run FT5; 4fae07d, run FT3 |
| Partition tree latency | common target within 10 ps | 360 ps target; ilm_slice 361.4 ps, ilm_expansion 352.3 ps after the tree (mean register arrival from the clock pin) | 85033bc, runs T3, T4 |
| H-tree tap spread | 20 ps at SS and FF | RT11d routed, without the post-route ECO's swaps: 21.9 ps (SS), 24.0 ps (FF) (misses); the ECO's swaps took them to 7.6 / 18.7 ps (EC18, EC19) and RT13's to 4.0 / 11.8 ps, in ECOs refused for their cell count; RT10 routed, before the post-route ECO's swaps: 21.0 ps (SS, miss), 16.7 ps (FF) (11.1 and 13.0 ps at its global route); insertion to the partitions' registers 570.6 to 586.4 ps (SS); the ECO's threshold swaps took RT9's routed taps from 23.1 / 10.9 to 7.4 / 7.8 ps (trial TB1) and RT10's to 4.6 / 12.6 ps (EC17, set aside with that ECO's result); RT6 (plain route): 70.4 and 57.8 ps | trial of f9909ac, run RT11d (`make check-taps`); 935dc5c, run RT10 (`make check-taps`); a8cd5a4, trial TB1; 681151d, run RT6; trials of f9909ac (EC19) and 28b34af (RT13) |
| Hold buffers | under 10% of cell area | ilm_slice 7.00% routed (EC14, the ECO's delay cells counted); ilm_expansion 8.94% routed (EC15); pilica_ilm 7.38% routed (RT10, before its ECO; RT9 8.16%, RT6 10.75%) | 864c61e, runs EC14, EC15; 935dc5c, run RT10 |
| Utilization | slices 52%, expansion 54%, each within 2 points (routed) | ilm_slice 53.73% routed (EC14; 53.47% in R19); ilm_expansion 53.53% routed (EC15; 53.57% in R21) | 864c61e, runs EC14, EC15 |
| Global route | no overflow | ilm_slice 0 (R19; 19 at the corridor mouth in trials R14 and R18, 2,978 in the first pass); ilm_expansion 0 (R21); pilica_ilm 33 overflow units (RT11d, miss, none in the north-west strip), 45 (RT10; RT8 11 with RT6's placement, RT6 231, R17 2,984 overflowed edges) | trial of f9909ac, run RT11d; 598a76e, run R19; 952f590, run R21; 7725b78, run RT10 |
| Static IR drop | 2.5% per rail (1.0% partitions, 1.5% top) | ilm_slice 0.44% (VDD), 0.48% (VSS) (S28); ilm_expansion 0.51% and 0.54% (S29); pilica_ilm, RT10 routed: 1.58% (VDD) and 2.04% (VSS) by the stand-in `scripts/top_ir.py` on S35's powers (miss, the top's own cells: 11.1 mV at hold13211 and 14.3 mV at hold13528; RT6 1.69% and 2.08%); the sign-off's analyzer, which draws each partition's whole current at its centre, reads 6.78% and 6.13% ('tool:' row, tried again with signoff 1.6d in S33; first pass 19.5% and 17.2%) | 864c61e, runs S28, S29; 935dc5c, runs RT10, S35; bdca4ae, run S33 |
| SLVT share | at most 32% of cells | ilm_slice 15.6%, ilm_expansion 4.8%, pilica_ilm 2.4% (routed, EC14, EC15 and RT10) | 864c61e, runs EC14, EC15; 935dc5c, run RT10 |
| Channels, outline | channels at most 12 um; about 1:1.2, taller north-south; die area at most 57,000 um2 | channels 10.008 to 10.056 um, strips 12.0 and 12.012 um; die 218.322 x 260.82 um (1:1.195), 56,943 um2 | 4ec78b5 (specification, section 10.1) |
| Cells and power | about 112,000 cells and 28 SRAM macros; power per level on the workload | block, placed: 103,649 standard cells (4 x 11,282 + 36,524 + 21,997, every slice counted, taps and fillers left out) and 28 SRAM macros; workload power at TT: ilm_slice 42.63 mW (S28), ilm_expansion 66.09 mW (S29), pilica_ilm 267.60 mW with the partitions (30.98 mW in its own cells; S35, not a sign-off) | 864c61e, runs S28, S29; 935dc5c, runs RT10, S35 |
| Routing layers | partitions to M5, top to M7 | M5 and M7 (floorplan check) | 83241bd, run R4 |
| Scan chains | at most 1,000 flops | longest: slice 704, expansion 847, top 756 (own) | 83241bd, run R4 |
| DRC, LVS, GDS | clean | slice: GDS, drc and lvs clean, no router violation (S28); expansion: GDS, drc and lvs clean, no router violation (S29); top, RT11d: one router violation (M2 spacing to the expansion partition's edge), no short (S36), lvs clean (S37, S39), drc clean on its 119 windows (S39); top, RT10 before its ECO: 70 router violations with 12 shorts, 9 LVS shorts (the router's own; no top wire into a partition) and 4 drc markers (M4.S.2), all in one hotspot of the north strip at x = 29 to 35 um (S35, miss; RT9: 2 violations, no short, drc clean on 119 of 594 windows in S33, 3 LVS shorts into partitions in S32) | trial of f9909ac, runs RT11d, S36, S37; e0e0fa1, run S39; 864c61e, runs S28, S29; 935dc5c, runs RT10, S35; bdca4ae, runs RT9, S32, S33 |

## What is closed and what is open

Closed:

- Specification, interface and review tables, the integration datasheet
  (`doc/integration.rst`), and the reference model with its generated
  bench cases.
- RTL of every level at full size, frozen at commit 00c4d35, with the one
  change of commit 69958d2.
- The top's function and logic checks pass in its full run S35 on RT10:
  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
  structure, crossings, sdc, constrained, exceptions, levels, goals,
  power, corners, parasitics, grid, placement and macros.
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
  specification, section 13.3. It ran on RT11d with the partitions of
  EC14 and EC15 (HF3: 33 files and the manifest, 182 s at two threads;
  HF2 on RT10 and HF1 on RT6 before it).
- The post-route ECO is a scripted stage of every level
  (`flow/scripts/eco_route.tcl`): design rules and setup by threshold
  swaps that keep every wire, hold by delay cells of its own ahead of each
  failing endpoint on the extracted parasitics, a reroute of only the
  changed nets and of those in the router's violations, and a judgement
  that sets the round aside if any check gets worse (record, closure fifth
  round, section 1). On the top it first brings the H-tree taps together
  on the routed wires by threshold swaps (record, closure seventh round,
  section 3).
- The project's own checks are written and each was seen to fail on a bad
  input: utilization, floorplan, hold-buffer share, SLVT share, flat timing,
  tap spread, IR share, the top's drop with the partitions' current spread,
  four-state simulation and scan shift (`runs/checks.rst`,
  `runs/targets.rst`, `runs/verification.rst`).

Open, in order of importance:

- The top is not signed off, and no clean `make signoff` has run to its
  end, so the partitions' SIGNOFF PASS rests on runs in the build's
  worktrees (S28, S29), not on one clean run. The top's misses are listed
  in `signoff/pending`, renewed from S36 and S39 (RT11d) and FT7; the
  stand-in drop and the taps are RT11d's.
- The top's best build, RT11d (S39, full run, no post-route ECO): setup
  -68.7 ps at SS (8 endpoints, the scan inputs into slice 2), outputs
  -68.2 ps (19, lanes 2 and 3), hold -6.9 ps at SS and -7.6 ps at FF (87
  endpoints), 98 slew pins, one clock pin at 63.5 ps at TT, one router
  violation and no short; taps 21.9 / 24.0 ps apart; drop 1.62% / 1.96%
  by the stand-in script. Its post-route ECO wants 474 cells against the
  stage's 400 (EC18 at a port hold margin of 17 ps, EC19 at 6 ps). The
  slew half of it comes from routes that the global route detours round
  the congestion (93 nets over 1.6 times their box in RT12's final guide)
  and that the resizer, which buffers along a Steiner tree, does not see;
  the hold half from up to 11.7 ps of drift between the global route's
  wires and the routed ones (on the worst port path at FF the capture
  register is clocked 65.7 ps after the budget's reference register,
  26.1 ps of it at the H-tree's taps; record, closure ninth round,
  sections 1 to 3). None of the trials RT12 to RT16 mended either cause.
- The top before it, RT10 (S35), had its routing hotspot in the north
  strip at x = 29 to 35 um (70 router violations, 12 shorts, 9 LVS shorts
  and 4 drc markers), which placement density 0.60 cleared (RT11d); its
  post-route ECO (EC17) was set aside by its own check (record, closure
  eighth round).
- Flat timing (FT7, on RT11d): setup -133.4 ps at SS on the scan inputs
  into slice 2, hold -27.1 ps at SS on the expansion partition's results
  into the south strip's lane registers (the partition's view reads the
  same path 20 ps better, since a view's one clock-to-output arc follows
  the max path and the top reads it for hold too; record, closure ninth
  round, section 6) and -17.6 ps at FF, skew
  112.3 ps and insertion 624.0 ps at SS. The expansion partition's R21
  still holds one dead scan buffer without parasitics. R22, built with
  the re-ordering fix, removed it (4 buffers left without a load), but is
  not signed off (S40: 6 router shorts at lane 3's binding macro's pin
  edge, setup -7.2 ps, hold -4.3 ps, 9 clock pins up to 62.9 ps at TT),
  so R21 stays (record, closure ninth round, section 9).
- The hand-off (HF3) is of RT11d, a top that is not signed off.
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
  partition's middle (specification, section 12.4), again with signoff
  1.6d (S33 on RT9, S38 and S39 on RT11d), and `scripts/top_ir.py`
  (`make check-top-ir`) stands in. It reads 1.62% (VDD) and 1.96% (VSS) on
  RT11d with S36's powers, a miss of the top's own grid where its cells
  are densest.
- Review finding F6 is done for the slice; in the expansion partition the
  two markers at a binding macro's pin edge are mended by the post-route
  ECO's reroute (EC11, EC13, S25, S29), while the pin edge itself is unchanged.
  F8 (slice contexts) and G2 (review, section 5) are open: the north pins of lanes 2 and 3 take
  their fields in the mirrored order, which the chip's parser must adopt
  or the reversal falls in the chip's channel. F2 is measured (the east
  strip's cells take 60.9% of its row area) and not changed.
- `runs/signoff.csv` holds the slice's figures of S28 and the expansion
  partition's of S29 (`--record`); the top's rows are older, so the top's
  record check fails (S39) until a full run records them.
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
