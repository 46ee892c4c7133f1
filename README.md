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

![Routed top level, run RT17: partitions, channels and strips, cells only](doc/pictures/pilica_ilm_cells_rt17.png)

**Status: no level of the current design is signed off.** The tenth
closure round (record `runs/closure_round10.rst`) changed the RTL (an
empty binding list now pops and forwards with W - 1 and C, specification
section 4.4; commit 76d06c7) and the constraints of every level (the
lookup crossing's hold budget on the slice's `lkp_*`, a shift mode that
holds the scan flops' SE pins, and a capture mode that times `scan_en`;
commit 982b8b0), so every level was built again from synthesis. The
sign-off passes of the ninth round (`ilm_slice` S28, `ilm_expansion` S29,
commit 864c61e) describe the design before those changes and no longer
stand. The RTL was frozen at commit 00c4d35 (specification, section 15);
it has two changes since, each named with its reason in its commit
(69958d2, 76d06c7). Function sign-off (lock, design, bench, coverage,
mutants) passes at every level in CI.

The builds of the current design, from the round's record:

- `ilm_slice`: R26, rebuilt from its tree with the macro clock buffer
  fix (commit 557da55); routed in 67 min to 11 router violations; its
  post-route ECO started from setup +0.2 ps and hold -15.8 ps (R23, the
  first build of the round, had read -47.6 ps at the adjacency macro's
  inputs, whose clock came 111 ps late through its own wire).
  Its ECO (EC27) made setup and hold worse (+0.2 to -37.6 ps, -15.8 to
  -31.0 ps) and was set aside. Sign-off S44 (full, commit 70b8501) on the
  finished router's database, without swaps: SIGNOFF FAIL, 24 checks
  pass, clocks (port skew and clock-pin slew) among them; open: hold
  -14.9 ps at FF (98 endpoints, worst `scan_in[3]` to `s2_stack[1]/SI`),
  -1.0 ps at TT (2), setup -0.7 ps at SS and output hold -1.8 ps at FF on
  one `lkp_*` each, and 11 router violations with 3 LVS shorts at
  `u_adjacency_a`'s east pin edge (x = 50.8 um, y = 33 to 42 um), where
  its clock wire now runs from the buffer in the band above the macro.
- `ilm_expansion`: R25, rebuilt from its tree with far registers
  regrouped onto nearer leaves and delay cells after the global route;
  post-route ECO EC25 kept (hold -45.8 to -26.2 ps, no router
  violation). Sign-off S43 (full, commit 82a40dd): SIGNOFF FAIL, 25 checks
  pass (lvs, drc, routing, ir, bench, coverage, mutants, gatesim, equiv
  among them); open: hold -24.5 ps at FF (111 endpoints, scan inputs and
  lane 0's stage 9), setup -0.8 ps at SS on one clock-gate enable, 11
  clock pins up to 76.9 ps at TT, port skew 51.2 ps at SS, and the
  record. R24, its first build of the round, failed S42 in the same way
  (hold -24.6 ps at FF, 78.4 ps of clock slew) with one short at a binding
  macro's pin edge.
- `pilica_ilm`: RT17, built on R23's and R24's tree views in a worktree,
  routed to 10 router violations (7 shorts); its post-route ECO wanted 431
  cells against the stage's 400 and was refused (EC22), leaving setup
  -73.3 ps, hold -17.4 ps and result outputs up to 718 ps of slew on the
  flow's extraction. It has no sign-off run.
- Flat timing FT9 (RT17 with R26 and R25, both without swaps; RT17 was
  built on the tree views of R23 and R24, so its taps do not answer these
  partitions' trees): setup -90.6 ps at SS, hold -24.9 ps at SS and -18.3
  ps at FF; the lookup crossing by itself: hold +61.7 ps at SS and
  **-18.1 ps at FF, a miss** (on `u_slice0/lkp_stack[137]` to
  `u_expansion/u_lane0.s9_stack[137]` the expansion tap is reached 36.9 ps
  after slice 0's, against a 20 ps budget, and the capture register sits
  92 ps further below its tap than the launching one); SRAM read hold
  +84.2 / +87.0 ps and SRAM write hold +67.2 / +5.8 ps at SS / FF
  (estimates on the typical view); skew 112.8 ps (SS) and 115.4 ps (FF),
  insertion 651.0 ps at SS.
- Flat timing FT8 (RT17 with R23 and R24, the views that existed
  together before): setup -138.9 ps at SS, hold -34.7 ps at SS and -47.6 ps at
  FF; the lookup crossing by itself: hold +59.9 ps at SS and **-14.4 ps
  at FF, a miss** (the expansion partition's tap 36.9 ps after slice 0's
  on that path, against a 20 ps budget, with R23's `lkp_*` without their
  ECO delay cells); SRAM read hold +119.1 / +122.4 ps and SRAM write hold
  +36.2 / -47.6 ps at SS / FF (estimates on the typical view; the write
  miss is R23's late macro clock, mended in R26).

Layout pictures of this round's databases: `doc/pictures/ilm_slice_routed_r26.png`,
`doc/pictures/ilm_expansion_routed_r25.png`, and `doc/pictures/pilica_ilm_routed_rt17.png`
with its cells-only view above (made by `flow/scripts/picture.tcl`, as
`make picture-routed-LEVEL` does, and reduced in size).

Every timing figure of a path through a fakeram (the SRAM read from a
macro's clock pin into a register, and the address, data and enable paths
into a macro) rests on the fakerams' typical view (0.7 V, 25 C, with 0.90
and 1.10 on their cell delays at FF and SS) and is an estimate; flat
timing reports those paths by themselves (specification, section 13.1).

`.ci/run` passed 11 of 11 checks on a clean clone of commit ccf1358, with
an empty HOME, in 673 s (run F11); the commit after it changes only this README and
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
| Partition timing, extracted | met at SS and FF | current design: slice R26 without swaps (S44): setup -0.7 ps (SS, one lkp output), hold -1.0 ps (TT), -14.9 ps (FF, 98 endpoints) (misses); expansion R25 (S43): setup -0.8 ps (SS, one endpoint), hold met at SS, -24.5 ps at FF (111 endpoints, misses); R24 (S42): setup +8.1 ps, hold -8.9 ps (SS) and -24.6 ps (FF). Earlier design (before the tenth round): slice +2.1 / +4.0 ps (S28), expansion +2.4 / +2.2 ps (S29). Paths through a fakeram are estimates on its typical view | 70b8501, run S44; 82a40dd, run S43; 1b8bd1b, run S42; 864c61e, runs S28, S29 |
| Top timing on partition views | met at SS and FF | current design: RT17 on tree views, routed, no ECO (refused, EC22): setup -73.3 ps, hold -17.4 ps on the flow's extraction, no sign-off run (miss). Earlier design: RT11d (S39) setup -68.7 ps, outputs -68.2 ps, hold -6.9 ps (SS) and -7.6 ps (FF) | 1b8bd1b, runs RT17, EC22; e0e0fa1, run S39 |
| Flat timing across both levels | met at SS and FF, extracted parasitics | current design, RT17 with R26 and R25 (FT9): setup -90.6 ps (SS), +86.0 ps (FF); hold -24.9 ps (SS), -18.3 ps (FF) (misses); RT17 with R23 and R24 (FT8): func setup -138.9 ps (SS), +74.9 ps (FF); hold -34.7 ps (SS), -47.6 ps (FF); shift the same hold (misses). Earlier design, RT11d (FT7): setup -133.4 ps, hold -27.1 / -17.6 ps | 70b8501, run FT9; 78cc712, run FT8; e0e0fa1, run FT7 |
| Insertion delay, skew across the hierarchy | 595 ps, 100 ps | FT9: insertion 651.0 ps (SS) and 447.3 ps (FF), skew 112.8 ps (SS) and 115.4 ps (FF) (misses); FT8: insertion 624.2 ps (SS) and 406.2 ps (FF), skew 108.0 ps (SS) and 77.0 ps (FF) (misses at SS); FT7 (earlier design): 624.0 and 112.3 ps | 70b8501, run FT9; 78cc712, run FT8; e0e0fa1, run FT7 |
| Lookup crossing hold, flat | met at SS and FF (section 13.3 budget: +30 ps at the expansion inputs, -60 ps at the slice outputs) | FT9: +61.7 ps (SS), -18.1 ps (FF, miss: u_slice0/lkp_stack[137] to u_expansion/u_lane0.s9_stack[137]); FT8: +59.9 ps (SS), -14.4 ps (FF, miss) | 70b8501, run FT9; 78cc712, run FT8 |
| SRAM paths, flat (estimates on the typical view) | met at SS and FF | FT9: read setup +440.4 / +487.8 ps, read hold +84.2 / +87.0 ps, write setup +239.3 / +511.9 ps, write hold +67.2 / +5.8 ps (SS / FF; met); FT8: read setup +446.5 / +489.1 ps, read hold +119.1 / +122.4 ps, write setup +330.0 / +557.5 ps, write hold +36.2 / -47.6 ps (SS / FF; the write miss is R23's late adjacency macro clock, mended in R26) | 70b8501, run FT9; 78cc712, run FT8 |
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
| DRC, LVS, GDS | clean | current design: expansion R25: GDS, drc, lvs and routing clean (S43; R24 had one short at a binding macro's pin edge, S42); slice R26: 11 router violations and 3 LVS shorts at the adjacency macro's east pin edge, drc clean (S44); top RT17: 10 router violations (7 shorts), not checked by sign-off. Earlier design: slice and expansion clean (S28, S29), top RT11d one router violation, lvs and drc clean (S39) | 70b8501, run S44; 82a40dd, run S43; 1b8bd1b, runs S42, RT17; 864c61e, runs S28, S29; e0e0fa1, run S39 |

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
  `signoff/pending` lists every open item with its run). The partitions'
  passes S28 and S29 and the top's run S39 are of the design before the
  tenth round.
- The lookup crossing's hold at FF: -18.1 ps in flat timing FT9 (-14.4
  ps in FT8), made of the top's tap spread (36.9 ps on the path, budget
  20 ps) and the capture register's latency below its tap, 92 ps more
  than the launching one's, beyond what the partitions' port-skew limits
  allow; it is to be measured again on a top built on these partitions'
  views.
- `ilm_slice` (S44 on R26): hold at FF on the scan input into stage 2
  and its neighbours (98 endpoints, -14.9 ps), one `lkp_*` output at SS
  and one at FF by under 2 ps, and 11 router violations with 3 LVS shorts
  at the adjacency macro's east pin edge, where the macro's clock wire now
  comes down from the band above it; its post-route ECO made timing worse
  (EC27). Its swaps have not run.
- `ilm_expansion` (S43 on R25): hold at FF on scan inputs and lane 0's
  stage 9, one setup endpoint at SS, clock-pin slew at TT and port skew.
  The post-route ECO's 200 delay cells do not reach every endpoint, and a
  second round (EC26) was set aside for setup.
- `pilica_ilm`: RT17 routes with 10 violations, its ECO needs more cells
  than the stage allows (EC22), the result outputs of lanes 2 and 3 still
  take detoured routes (record, closure ninth round), and it has no
  sign-off run. The top's figures of S39 (RT11d) belong to the earlier
  design.
- The top's static drop stays open with a 'tool:' reason: the sign-off's
  analyzer draws each partition's whole current at one point in the
  partition's middle (specification, section 12.4); `scripts/top_ir.py`
  (`make check-top-ir`) stands in (1.62% / 1.96% on RT11d).
- The hand-off (`make handoff`) was last run on RT11d (HF3), before the
  capture mode was added to it; it has not run on this round's builds.
- `runs/signoff.csv` holds figures of the earlier design; the record
  check fails until a signed-off run records the current one.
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
| `make final-eco-LEVEL` | the scripted fixes to a routed level's filled database, then its final report and GDS |
| `make place-ilm_slice` and the like | ORFS stages of one level (`flow/flow.mk`) |
| `.ci/run` | what CI runs on every landing |
