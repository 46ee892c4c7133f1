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

![Routed top level of the earlier layout RT18: partitions, channels and strips, cells only](doc/pictures/pilica_ilm_cells_rt18.png)

**Status: the slice is signed off (S58, SIGNOFF PASS). The expansion
partition and the top were built again from synthesis this round, since
their earlier databases (S52, S55) were not on the build machine; their
new layouts' sign-off is in the record.** Every level was built from an
empty build folder (record `runs/closure_round13.rst`; every run in
`runs/index.rst`):

- `ilm_slice`: R32, a new layout with its rows 0.5 um off the macros
  (R31's 1.5 um had left 60 overflow units at the corridor's mouth; R32
  routes globally with none), its post-route ECO EC39 (port hold margin
  6 ps), the further route RR6 (the last violation's track held clear),
  the clock regrouping CR1 (three corridor registers to a nearer leaf)
  and the hold round EC45. **S58, SIGNOFF PASS**, 27 checks: setup
  +4.3 ps, hold +3.9 ps, `lkp_*` output hold +3.4 ps at FF; lvs, routing
  and drc clean.
- `ilm_expansion`: R33 with its post-route ECO EC40 (routed to no
  violation) and the hold swaps HS2; hold -0.6 ps at FF on one scan
  endpoint on sign-off's parasitics (HS2), which no swap and no further
  ECO round that was kept has mended (EC42, EC44, EC46 lost 1.6 ps of
  setup).
- `pilica_ilm`: RT19, on R32's and R33's tree views (their LEF equals the
  final views'), as its router left it: both rounds of its post-route
  ECO on the final views (EC43) were set aside, the first for two more
  slew pins, the second for 394 router violations; finished by `make
  finish-routed-pilica_ilm` on the partitions' final views and GDS.

The RTL was frozen at commit 00c4d35 (specification, section 15) with two
changes since, each named with its reason in its commit (69958d2,
76d06c7). Function sign-off (lock, design, bench, coverage, mutants)
passes at every level in CI.

How the layout was made, beyond `make signoff` (which runs each level
from synthesis to its first post-route ECO, finish, swaps and views):
the slice's ECO database was routed further by `make
eco-route-repair-ilm_slice` with `ILM_REPAIR_AGAIN=1 ILM_REPAIR_NETS=1
ILM_REPAIR_KEEPOUT=1`, its far registers regrouped by `make
eco-clock-regroup-ilm_slice`, its hold mended by `make
eco-route-again-ilm_slice` with `ILM_ECO_STEPS=4 ILM_ECO_HOLD_MARGIN=1
ILM_ECO_ROUTER_REPORT=5_2_route_regroup_drc.rpt`, then finished by `make
finish-routed-ilm_slice` without swaps; the expansion partition was
swapped by `make swap-hold-ilm_expansion` after its ECO; the top was
built in its own worktree with `ILM_ABSTRACT_ROOT=build/abstract_cts`
(`make abstract-cts-LEVEL` on each partition's tree) to its router's
database and finished by `make finish-routed-pilica_ilm`. A rebuild by
`make signoff` runs the stages in order but not these hand-run steps,
and is not known to reproduce these databases. The scripts of the
earlier round's hand-run steps (`eco-route-repair` without the keepout,
the top's relink) stay in the tree and run at commit e7ac914 as well.

Layout pictures: `doc/pictures/ilm_slice_routed_s58.png` (the slice
signed off in S58); the pictures of the expansion partition and the top
in `doc/pictures/` are of the earlier layouts HS1 and RT18, which this
round's rebuild replaced (made by `flow/scripts/picture.tcl`, as `make
picture-routed-LEVEL` does, and reduced in size).

Every timing figure of a path through a fakeram (the SRAM read from a
macro's clock pin into a register, and the address, data and enable paths
into a macro) rests on the fakerams' typical view (0.7 V, 25 C, with 0.90
and 1.10 on their cell delays at FF and SS) and is an estimate; flat
timing reports those paths by themselves (specification, section 13.1).

`.ci/run` passed 11 of 11 checks on a clean clone of commit 958ec5d, with
an empty HOME and a bare PATH (the system's Python, with pytest and numpy
already installed from apt on this machine, so the script's apt fallback
itself did not run), in 581 s (run F13). The commits since change the
flow's scripts and settings, the pending rows, the records and this
README, none of which CI's checks read but the pending rows; a clean-clone
run on this round's commits is recorded in the round's record.

## Targets and measured results

The figures below come from the commit and run named in each row, and
describe the handed-off layout unless a row says otherwise; figures of
earlier layouts are in the run records. Runs are listed in
`runs/index.rst`, with records in `runs/`. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates (10% on the fakerams) and 25 ps of
setup uncertainty unless a row names another corner. The bench figures
(throughput, latency, slots lost) are the same on the current design (CI's
function sign-off, and S58: `bench_headers_per_cycle` 4,
`bench_latency_cycles` 16, `bench_config_slots_lost` 1).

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
| Partition timing, extracted | met at SS and FF | slice: setup +4.3 ps, hold +3.9 ps, `lkp_*` output hold +3.4 ps at FF (met); expansion: hold -0.6 ps at FF on one scan endpoint, `u_lane3.s9_strip[2]/SI`, on sign-off's parasitics (HS2's figure; miss). Paths through a fakeram are estimates on its typical view | e7ac914, run S58; cff0061, run HS2 |
| Top timing on partition views | met at SS and FF | RT19: not measured on this round's layout at this commit; on the ECO's own extraction with the final views before its set-aside rounds, setup -47.3 ps and hold -12.7 ps (EC43) | 3d87b0b, run EC43 |
| Flat timing across both levels | met at SS and FF, extracted parasitics | not measured on this round's layout at this commit | none |
| Insertion delay, skew across the hierarchy | 595 ps, 100 ps | not measured on this round's layout at this commit | none |
| Lookup crossing hold, flat | met at SS and FF (section 13.3 budget: +30 ps at the expansion inputs, -60 ps at the slice outputs) | not measured on this round's layout at this commit; the slice's `lkp_*` outputs meet the -60 ps minimum output delay (+3.4 ps at FF, S58) | e7ac914, run S58 |
| SRAM paths, flat (estimates on the typical view) | met at SS and FF | not measured on this round's layout at this commit | none |
| Partition tree latency | common target within 10 ps | 360 ps target; the slice's tree step 360.7 ps mean register latency after repair (R32); sign-off's clock latency of the final views not measured on this round's layout at this commit | cff0061, run R32 |
| H-tree tap spread | 20 ps at SS and FF | RT19 on the final views, read by its post-route ECO before any swap: 12.7 ps (SS) and 15.2 ps (FF) (met on the ECO's extraction); `make tap-report` not measured on this round's layout at this commit | 3d87b0b, run EC43 |
| Hold buffers | under 10% of cell area | ilm_slice 8.49% (S58's database); the expansion partition and the top not measured on this round's layout at this commit | e7ac914, `make check-hold-buffers-ilm_slice` |
| Utilization | slices 52%, expansion 54%, each within 2 points (routed) | ilm_slice 54.77% (miss: the flow's hold cells and the ECOs' delay cells); ilm_expansion not measured on this round's layout at this commit | e7ac914, `scripts/utilization.tcl` on S58's database |
| Global route | no overflow | ilm_slice R32: none (met); ilm_expansion R33: 4 units (miss); pilica_ilm RT19: 25 (M6 13, M4 8; miss) | cff0061, runs R32, R33; 3d87b0b, run RT19 |
| Static IR drop | 2.5% per rail (1.0% partitions, 1.5% top) | ilm_slice 0.48% (VDD), 0.47% (VSS) (met); the expansion partition and the top not measured on this round's layout at this commit | e7ac914, run S58 |
| SLVT share | at most 32% of cells | ilm_slice 14.5% (S58's database); the expansion partition and the top not measured on this round's layout at this commit | e7ac914, `make check-vt-share-ilm_slice` |
| Channels, outline | channels at most 12 um; about 1:1.2, taller north-south; die area at most 57,000 um2 | channels 10.008 to 10.056 um, strips 12.0 and 12.012 um; die 218.322 x 260.82 um (1:1.195), 56,943 um2 | 4ec78b5 (specification, section 10.1) |
| Cells and power | about 112,000 cells and 28 SRAM macros; power per level on the workload | ilm_slice 11,653 cells (taps and fill left out) and 42.79 mW at TT on the workload; the expansion partition and the top not measured on this round's layout at this commit | e7ac914, run S58 |
| Routing layers | partitions to M5, top to M7 | M5 and M7 (floorplan check) | 83241bd, run R4 |
| Scan chains | at most 1,000 flops | longest: slice 704, expansion 847, top 756 (own) | 83241bd, run R4 |
| DRC, LVS, GDS | clean | slice: GDS, drc, lvs and routing clean (S58); expansion: routed to no violation (EC40), sign-off not measured on this round's layout at this commit; top: 1 M2 spacing at `u_expansion`'s edge in its router's report (RT19), sign-off not measured on this round's layout at this commit | e7ac914, run S58; cff0061, run EC40; 3d87b0b, run RT19 |

## What is closed and what is open

Closed:

- Specification, interface and review tables, the integration datasheet
  (`doc/integration.rst`), and the reference model with its generated
  bench cases. An empty binding list pops and forwards (specification,
  sections 4.4 and 5), in the model, the cases, the RTL (commit 76d06c7)
  and the partition's own bench (commit 4ec8409).
- RTL of every level at full size, frozen at commit 00c4d35, with the
  changes of commits 69958d2 and 76d06c7.
- `signoff run --only lock,design,bench,coverage,mutants` passes at every
  level (CI; `runs/mutants.rst` for the survivors of the first pass).
- `ilm_slice` is signed off on a new layout: S58, SIGNOFF PASS (lvs,
  routing and drc clean, setup and hold met at every corner and mode, the
  `lkp_*` outputs meet the lookup crossing's -60 ps minimum output delay);
  its global route has no overflow (R32).
- The constraints compose across the lookup crossing (specification,
  section 13.3). The shift mode of every level holds the scan flops' SE
  pins, and a capture mode times `scan_en` at SS and FF.
- The project's own checks are written and each was seen to fail on a bad
  input: utilization, floorplan, hold-buffer share, SLVT share, flat timing,
  tap spread, IR share, the top's drop with the partitions' current spread,
  four-state simulation and scan shift (`runs/checks.rst`,
  `runs/targets.rst`, `runs/verification.rst`).
- The post-route stages are scripted: the ECO (`flow/scripts/eco_route.tcl`),
  the further route of a kept or set-aside ECO database, which may reroute
  the nets its router report names with the global route kept off the
  macros' obstructed layers and, with `ILM_REPAIR_KEEPOUT=1`, each
  violation's track held clear (`flow/scripts/eco_route_repair.tcl`), the
  regrouping of far registers onto a nearer clock leaf
  (`flow/scripts/eco_clock_regroup.tcl`), and the
  threshold swaps for setup and for hold on the finished database, timed
  on sign-off's own extraction one corner and mode a session
  (`flow/scripts/eco_swap.tcl`; the hold direction may swap a capturing
  register's leaf clock buffer, kept only when no worst or total slack
  gets worse). Scripts and options of earlier trials that the current
  builds do not use stay in the tree, off by default: the top's
  global-route options of RT12 and RT12b (commit 28b34af) and the ECO's
  tap swaps (commit a8cd5a4), which the top's configuration still names
  but which no kept ECO carries.
- The post-route ECO's nets left without wires (EC36, EC38) did not occur
  again: on R32's router database (probe EP1) and in EC41 and EC43 on RT19
  every destroyed net had a guide and was routed.
- `runs/signoff.csv` holds the figures of the last sign-off run of each
  level with `--record` (S58 for the slice).

Open, in order of importance:

- `pilica_ilm`: RT19 is not signed off at this commit. Its post-route ECO
  on the final views (EC43) mended hold from -12.7 to -6.3 ps on its own
  figures but was set aside for two more slew pins on the result ports
  (134 to 136), and its second round, 178 buffers for those pins, for 394
  router violations and setup -197.6 ps. The result ports' long routes
  over the partitions (res2_stack up to 670 ps of slew against 320) and
  the slices' scan inputs (-38.8 ps at `scan_in[15]` before the ECO's
  port buffer) are the top's setup and slew misses.
- `ilm_expansion`: rebuilt as R33, since S52's database was not on the
  machine; hold -0.6 ps at FF at `u_lane3.s9_strip[2]/SI` after the hold
  swaps (HS2), which three further ECO rounds did not mend without
  losing 1.6 ps of setup (EC42, EC44, EC46).
- Flat timing, the skew and insertion across the hierarchy, the tap report
  and the top's drop (`make check-top-ir`) have not run on this round's
  layout; their last figures (FT11, TR12, IR12) are of the earlier
  layout and in the record of the twelfth round.
- The slice's routed utilization is 54.77% (window 50 to 54%).
- The top's static drop stays open with a 'tool:' reason: the sign-off's
  analyzer draws each partition's whole current at one point in the
  partition's middle (specification, section 12.4); `scripts/top_ir.py`
  stands in.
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
| `make eco-route-repair-LEVEL` | further detailed routing of a post-route ECO result set aside only for its router violations; it replaces the router's database when it leaves no more violations than that had. `ILM_REPAIR_AGAIN=1` routes the kept database further, judged against its own report; `ILM_REPAIR_NETS=1` first gives the nets that report names a new global route, off the macros' obstructed layers |
| `make relink-LEVEL` | the routed database read again on the partitions' current LEF (DEF export and import), for a top whose partitions changed only inside their outlines |
| `make finish-routed-LEVEL` | fill, final report, GDS and the final fixes from the routed database as it stands, by ORFS's do- targets (`make finish-LEVEL` follows file dates and, in a new checkout, rebuilds from synthesis) |
| `make swap-LEVEL`, `make swap-hold-LEVEL` | threshold swaps on a finished level for its last setup or hold misses, timed on the sign-off command's own extraction (`ILM_SWAP_CLOCK=1` lets the hold swaps take a leaf clock buffer faster) |
| `make final-eco-LEVEL` | the scripted fixes to a routed level's filled database, then its final report and GDS |
| `make place-ilm_slice` and the like | ORFS stages of one level (`flow/flow.mk`) |
| `.ci/run` | what CI runs on every landing |
