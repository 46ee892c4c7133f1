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

![Routed top level, run RT18: partitions, channels and strips, cells only](doc/pictures/pilica_ilm_cells_rt18.png)

**Status: no level of the current design is signed off.** The eleventh
closure round (record `runs/closure_round11.rst`) changed only the flow:
the scan inputs' delay cells stand at their chains' first registers,
clock-tree cells keep off the macros' pin edges, far registers of the
expansion partition get leaves of their own, the partitions' LEF is the
same from the tree and the routed database, the slice's rows keep 1.5 um
off its macros, and a set-aside ECO can be routed further
(`make eco-route-repair-LEVEL`). Every level was built and signed off
again, timed flat and handed off. The RTL was frozen at commit 00c4d35
(specification, section 15); it has two changes since, each named with
its reason in its commit (69958d2, 76d06c7). Function sign-off (lock,
design, bench, coverage, mutants) passes at every level in CI.

The builds of the current design, from the round's record:

- `ilm_expansion`: R29, from its tree (commit d1d9b25); its post-route ECO
  took setup from -63.5 to -10.9 ps and hold from -23.1 to -4.4 ps, and
  its reroute was routed further to no violation (commit 02c7ebf). Sign-off
  S47 (full, commit 02c7ebf): SIGNOFF FAIL, 25 checks pass (lvs, drc,
  routing, ir, clocks' slew and port skew, bench, coverage, mutants,
  gatesim); open: setup -11.3 ps at SS on one endpoint
  (`u_lane1.s12_word[120]` to `u_lane1.s13_list[9]`, a launch clock 88 ps
  late) and hold -4.8 ps at FF on two scan hops. The clocks and record
  checks failed only on pending rows that no longer named a failure; the
  rows are removed.
- `ilm_slice`: R31, from its tap cells with rows 1.5 um off the macros
  (commit aa21e9a); routed to 28 router violations; its post-route ECO met
  hold but left 516 violations and was set aside. Sign-off S46 (full,
  commit 02c7ebf): SIGNOFF FAIL, 24 checks pass; setup met (+2.0 ps);
  open: hold -18.0 ps at FF (64 endpoints) and -6.6 ps at TT on
  `scan_in[3]` to `s2_stack[2]/SI`, `lkp_*` output hold -3.6 ps at FF,
  and 26 routing rule violations with 3 LVS shorts at the macros' pin
  edges.
- `pilica_ilm`: RT18, built on R29's and R30's tree views (commit
  023caa5), routed in 1 h 24 min to 2 violations; its post-route ECO (EC29)
  met hold but took setup to -259.4 ps and was set aside. Sign-off S48
  (full, on R31's and R29's final views): SIGNOFF FAIL, 22 checks pass
  (lvs and drc among them); open: setup -18.6 ps, output setup -51.6 ps
  and 78 slew pins (the result ports' long routes), hold -18.9 ps at FF,
  2 spacings at the expansion partition's edge, the slice LEF's VSS pin
  (R31 was built after RT18 took R30's view), levels, and the drop
  ('tool:' row). S45, on RT17 as it stood, is superseded.
- Flat timing FT10 (RT18 with R31 and R29): setup -60.1 ps at SS, hold
  -14.0 ps at SS and -18.9 ps at FF; the lookup crossing meets hold,
  **+80.9 ps at SS and +11.9 ps at FF** (FT9: -18.1 ps at FF); SRAM read
  hold +93.3 / +112.3 ps and write hold +59.5 / +7.6 ps at SS / FF
  (estimates on the typical view); skew 139.5 ps at SS (miss) and 96.8 ps
  at FF, insertion 650.6 ps at SS (miss).
- Hand-off HF4 (`make handoff` on RT18, R31 and R29): 37 files and the
  manifest; each level's shift SDC holds its scan flops' SE pins.

Layout pictures of this round's databases: `doc/pictures/ilm_slice_routed_r31.png`,
`doc/pictures/ilm_expansion_routed_r29.png`, and `doc/pictures/pilica_ilm_routed_rt18.png`
with its cells-only view above (made by `flow/scripts/picture.tcl`, as
`make picture-routed-LEVEL` does, and reduced in size).

Every timing figure of a path through a fakeram (the SRAM read from a
macro's clock pin into a register, and the address, data and enable paths
into a macro) rests on the fakerams' typical view (0.7 V, 25 C, with 0.90
and 1.10 on their cell delays at FF and SS) and is an estimate; flat
timing reports those paths by themselves (specification, section 13.1).

`.ci/run` passed 11 of 11 checks on a clean clone of commit e6ea693, with
an empty HOME, in 817 s (run F12); the commit after it changes only this README and
the run table.

## Targets and measured results

The figures below come from the commit and run named in each row. Runs are
listed in `runs/index.rst`, with records in `runs/` (the first pass to GDS
in `runs/first_pass.rst`). Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% derates (10% on the fakerams) and 25 ps of setup uncertainty unless
a row names another corner. The pictures are made by `make picture-LEVEL`
and `make picture-routed-LEVEL` and reduced in size for the documents.
Rows whose layout figures name only runs before the tenth closure round
(hold buffers, utilization, global route, drop, SLVT share, cells and
power, tree latency, tap spread) describe the earlier design and have not
been measured again. The bench figures (throughput, latency, slots lost)
are the same on the current design (run F8, and CI's function sign-off on
commit 78cc712: `bench_headers_per_cycle` 4, `bench_latency_cycles` 16,
`bench_config_slots_lost` 1).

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
| Partition timing, extracted | met at SS and FF | current design: slice R31 (S46): setup +2.0 ps, hold -6.6 ps (TT) and -18.0 ps (FF, 64 endpoints), `lkp_*` output hold -3.6 ps (FF) (misses); expansion R29 (S47): setup -11.3 ps (SS, one endpoint), hold -4.8 ps (FF, 2 endpoints) (misses). Tenth round: slice R26 (S44) hold -14.9 ps (FF); expansion R25 (S43) hold -24.5 ps (FF). Earlier design: slice +2.1 / +4.0 ps (S28), expansion +2.4 / +2.2 ps (S29). Paths through a fakeram are estimates on its typical view | 02c7ebf, runs S46, S47; 70b8501, run S44; 82a40dd, run S43; 864c61e, runs S28, S29 |
| Top timing on partition views | met at SS and FF | current design: RT18 on R31's and R29's final views (S48): setup -18.6 ps, output setup -51.6 ps (SS), hold -2.9 ps (TT) and -18.9 ps (FF, 49 endpoints) (misses); RT17 as it stood (S45): setup -25.0 ps, outputs -72.0 ps, hold -18.1 ps (FF). Earlier design: RT11d (S39) setup -68.7 ps, hold -7.6 ps (FF) | 023caa5, run S48; dec1d2c, run S45; e0e0fa1, run S39 |
| Flat timing across both levels | met at SS and FF, extracted parasitics | current design, RT18 with R31 and R29 (FT10): setup -60.1 ps (SS), +100.5 ps (FF); hold -14.0 ps (SS), -18.9 ps (FF) (misses); shift mode the same hold. Tenth round, RT17 with R26 and R25 (FT9): setup -90.6 ps, hold -24.9 / -18.3 ps | 02c7ebf, run FT10; 70b8501, run FT9 |
| Insertion delay, skew across the hierarchy | 595 ps, 100 ps | FT10: insertion 650.6 ps (SS, miss) and 429.1 ps (FF), skew 139.5 ps (SS, miss: 95.7 ps inside the expansion partition, 81.8 ps inside each slice) and 96.8 ps (FF); FT9: 651.0 ps and 112.8 / 115.4 ps | 02c7ebf, run FT10; 70b8501, run FT9 |
| Lookup crossing hold, flat | met at SS and FF (section 13.3 budget: +30 ps at the expansion inputs, -60 ps at the slice outputs) | FT10: +80.9 ps (SS), +11.9 ps (FF) (met; u_expansion/u_lane1.s9_stack[151]); FT9: +61.7 ps (SS), -18.1 ps (FF, miss) | 02c7ebf, run FT10; 70b8501, run FT9 |
| SRAM paths, flat (estimates on the typical view) | met at SS and FF | FT10: read setup +410.2 / +505.0 ps, read hold +93.3 / +112.3 ps, write setup +180.4 / +528.6 ps, write hold +59.5 / +7.6 ps (SS / FF; met, estimates); FT9: write hold +67.2 / +5.8 ps | 02c7ebf, run FT10; 70b8501, run FT9 |
| Partition tree latency | common target within 10 ps | 360 ps target; ilm_slice 361.4 ps, ilm_expansion 352.3 ps after the tree (mean register arrival from the clock pin) | 85033bc, runs T3, T4 |
| H-tree tap spread | 20 ps at SS and FF | RT18 routed, without the post-route ECO's swaps: 25.2 ps (miss; EC29's 20 swaps reached 7.5 / 19.8 ps and went with that ECO, set aside for setup); RT11d routed, without the post-route ECO's swaps: 21.9 ps (SS), 24.0 ps (FF) (misses); the ECO's swaps took them to 7.6 / 18.7 ps (EC18, EC19) and RT13's to 4.0 / 11.8 ps, in ECOs refused for their cell count; RT10 routed, before the post-route ECO's swaps: 21.0 ps (SS, miss), 16.7 ps (FF) (11.1 and 13.0 ps at its global route); insertion to the partitions' registers 570.6 to 586.4 ps (SS); the ECO's threshold swaps took RT9's routed taps from 23.1 / 10.9 to 7.4 / 7.8 ps (trial TB1) and RT10's to 4.6 / 12.6 ps (EC17, set aside with that ECO's result); RT6 (plain route): 70.4 and 57.8 ps | trial of f9909ac, run RT11d (`make check-taps`); 935dc5c, run RT10 (`make check-taps`); a8cd5a4, trial TB1; 681151d, run RT6; trials of f9909ac (EC19) and 28b34af (RT13); 023caa5, runs RT18, EC29 |
| Hold buffers | under 10% of cell area | ilm_slice 7.00% routed (EC14, the ECO's delay cells counted); ilm_expansion 8.94% routed (EC15); pilica_ilm 7.38% routed (RT10, before its ECO; RT9 8.16%, RT6 10.75%) | 864c61e, runs EC14, EC15; 935dc5c, run RT10 |
| Utilization | slices 52%, expansion 54%, each within 2 points (routed) | ilm_slice 53.73% routed (EC14; 53.47% in R19); ilm_expansion 53.53% routed (EC15; 53.57% in R21) | 864c61e, runs EC14, EC15 |
| Global route | no overflow | ilm_slice 0 (R19; 19 at the corridor mouth in trials R14 and R18, 2,978 in the first pass); ilm_expansion 0 (R21); pilica_ilm 33 overflow units (RT11d, miss, none in the north-west strip), 45 (RT10; RT8 11 with RT6's placement, RT6 231, R17 2,984 overflowed edges) | trial of f9909ac, run RT11d; 598a76e, run R19; 952f590, run R21; 7725b78, run RT10 |
| Static IR drop | 2.5% per rail (1.0% partitions, 1.5% top) | ilm_slice and ilm_expansion: the ir check passes (S46, S47; earlier design 0.44% / 0.48% and 0.51% / 0.54%, S28, S29); pilica_ilm: the sign-off's analyzer, which draws each partition's whole current at one point, reads 6.99% (VDD) and 6.31% (VSS) on RT18 (S48) and 5.62% / 5.52% on RT17 (S45) ('tool:' row, tried again with signoff 1.6d); the stand-in `scripts/top_ir.py` has not run on RT17 or RT18 (RT10: 1.58% and 2.04%, miss, the top's own cells) | 02c7ebf, runs S46, S47; 023caa5, run S48; dec1d2c, run S45; 935dc5c, runs RT10, S35 |
| SLVT share | at most 32% of cells | ilm_slice 15.6%, ilm_expansion 4.8%, pilica_ilm 2.4% (routed, EC14, EC15 and RT10) | 864c61e, runs EC14, EC15; 935dc5c, run RT10 |
| Channels, outline | channels at most 12 um; about 1:1.2, taller north-south; die area at most 57,000 um2 | channels 10.008 to 10.056 um, strips 12.0 and 12.012 um; die 218.322 x 260.82 um (1:1.195), 56,943 um2 | 4ec78b5 (specification, section 10.1) |
| Cells and power | about 112,000 cells and 28 SRAM macros; power per level on the workload | block, placed: 103,649 standard cells (4 x 11,282 + 36,524 + 21,997, every slice counted, taps and fillers left out) and 28 SRAM macros; workload power at TT: ilm_slice 42.63 mW (S28), ilm_expansion 66.09 mW (S29), pilica_ilm 267.60 mW with the partitions (30.98 mW in its own cells; S35, not a sign-off) | 864c61e, runs S28, S29; 935dc5c, runs RT10, S35 |
| Routing layers | partitions to M5, top to M7 | M5 and M7 (floorplan check) | 83241bd, run R4 |
| Scan chains | at most 1,000 flops | longest: slice 704, expansion 847, top 756 (own) | 83241bd, run R4 |
| DRC, LVS, GDS | clean | current design: expansion R29: GDS, drc, lvs and routing clean (S47); slice R31: 26 routing rule violations (6 shorts) and 3 LVS shorts at the macros' pin edges, drc clean (S46); top RT18: lvs and drc clean, 2 M2 spacings at the expansion partition's edge (S48). Earlier design: slice and expansion clean (S28, S29) | 02c7ebf, runs S46, S47; 023caa5, run S48; 864c61e, runs S28, S29 |

## What is closed and what is open

Closed:

- Specification, interface and review tables, the integration datasheet
  (`doc/integration.rst`), and the reference model with its generated
  bench cases. An empty binding list pops and forwards: the remainder's
  entry 0 takes W - 1 and C in the uniform models (specification,
  sections 4.4 and 5), in the model, the cases, the RTL (commit 76d06c7)
  and the partition's own bench (commit 4ec8409); a model test for L0 and
  L1 bindings in each pair of models fails on the old behaviour, and the
  top's bench fails 7 of its 12 runs on the old RTL (F7) and passes all
  12 on the new (F8).
- RTL of every level at full size, frozen at commit 00c4d35, with the
  changes of commits 69958d2 and 76d06c7.
- `signoff run --only lock,design,bench,coverage,mutants` passes at every
  level (CI on commit 78cc712; `runs/mutants.rst` for the survivors of the
  first pass).
- The constraints compose across the lookup crossing: the slice's
  `lkp_*` carry a minimum output delay of -60 ps, the expansion
  partition's +30 ps input budget plus the 20 ps tap spread and the 10 ps
  latency tolerance (specification, section 13.3). The shift mode of every
  level holds the scan flops' SE pins, so every scan flop is timed behind
  its clock gate, and a capture mode (10 ns) times `scan_en` to the SE
  pins at SS and FF; the hand-off target lists all three modes.
- Flat timing (`make flat-timing`) reports the lookup crossing and the
  SRAM read and write paths by themselves, the SRAM figures marked as
  estimates on the fakerams' typical view.
- The project's own checks are written and each was seen to fail on a bad
  input: utilization, floorplan, hold-buffer share, SLVT share, flat timing,
  tap spread, IR share, the top's drop with the partitions' current spread,
  four-state simulation and scan shift (`runs/checks.rst`,
  `runs/targets.rst`, `runs/verification.rst`).
- The hand-off ran on the current builds (HF4, `make handoff` on RT18,
  R31 and R29): each level's shift SDC holds its scan flops' SE pins and
  leaves `scan_en` free; `runs/signoff.csv` holds the figures of S46, S47
  and S48 (sign-off with `--record`).
- The post-route ECO is a scripted stage of every level
  (`flow/scripts/eco_route.tcl`): design rules and setup by threshold
  swaps that keep every wire, hold by delay cells of its own ahead of each
  failing endpoint (output ports included), a reroute of only the changed
  nets, and a judgement that sets the round aside if any check gets worse.
  Scripts and options of earlier trials that the current builds do not use
  stay in the tree, off by default: the top's global-route options of
  RT12 and RT12b (`flow/scripts/global_route_open.tcl`, commit 28b34af)
  and the ECO's tap swaps (commit a8cd5a4).

Open, in order of importance:

- No level of the current design is signed off (see the status above;
  `signoff/pending` lists every open item with its run).
- `ilm_slice` (S46 on R31): router violations and LVS shorts where the
  macros' M4 pins meet their supply shapes, with rows 0.5 or 1.5 um off
  the macros; the post-route ECO's reroute there does not converge, so its
  hold fix (+1.5 ps on its own figures) was set aside, and hold at FF on
  the scan input into stage 2 (-18.0 ps) and the `lkp_*` outputs (-3.6
  ps) stays open.
- `ilm_expansion` (S47 on R29): one setup endpoint at SS (-11.3 ps,
  launch clock 88 ps late on lane 1's stage 12) and two scan hops at FF
  (-4.8 ps); the threshold swap step stopped with a segmentation fault in
  OpenROAD on the router's database of R29 before the ECO was kept, and
  made no swap on the kept one.
- `pilica_ilm` (S48 on RT18): the result ports' long routes (78 slew pins,
  output setup -51.6 ps), hold at FF (-18.9 ps), whose ECO (EC29) met
  hold but broke setup; the slice LEF's VSS pin, since RT18 was built on
  R30's tree view and the slice was built again (R31); a top built on the
  final views of R31 and R29 has not run.
- Flat timing FT10: setup at SS (-60.1 ps), hold (-14.0 / -18.9 ps), skew
  at SS (139.5 ps) and insertion (650.6 ps).
- The top's static drop stays open with a 'tool:' reason: the sign-off's
  analyzer draws each partition's whole current at one point in the
  partition's middle (specification, section 12.4), again in S45 and S48;
  `scripts/top_ir.py` (`make check-top-ir`) stands in and has not run on
  RT17 or RT18 (1.62% / 1.96% on RT11d).
- Review findings F8 (slice contexts) and G2 (review, section 5) are
  open: the north pins of lanes 2 and 3 take their fields in the mirrored
  order, which the chip's parser must adopt. F2 is measured and not
  changed.
- The plan's mirrored-edge rule is listed as misstating the requirements,
  unchanged.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification (`specification.rst`, with the floorplan, clock, power and budgets), ports and ordering (`interface.rst`), review table (`design_review.rst`), layout pictures |
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and the reset synchronizer behind wrappers |
| `tb/` | the top-level testbench `pilica_ilm_tb`, the expansion partition's own bench `ilm_expansion_tb`, the four-state and scan-shift benches, and the macro simulation models |
| `model/` | Python reference model and the case generator |
| `tests/` | model unit tests and the generated bench cases (`tests/cases/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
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
| `make eco-route-again-LEVEL` | a further post-route ECO round on the result of the last one, for hold endpoints beyond its cell limit (judged as the first round is) |
| `make eco-route-repair-LEVEL` | further detailed routing of a post-route ECO result set aside only for its router violations; it replaces the router's database when it leaves no more violations than that had |
| `make final-eco-LEVEL` | the scripted fixes to a routed level's filled database, then its final report and GDS |
| `make place-ilm_slice` and the like | ORFS stages of one level (`flow/flow.mk`) |
| `.ci/run` | what CI runs on every landing |
