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

![Routed top level RT21 of S66: partitions, channels and strips, cells only](doc/pictures/pilica_ilm_cells_rt21.png)

**Status: both partitions are signed off (S63 and S64, SIGNOFF PASS); the
top (RT21) is finished and not signed off (S66, SIGNOFF OPEN, its misses
under pending rows).** Every level was built again from an empty build
folder in the fifteenth round by the targets that `make signoff` runs,
one by one. Record `runs/closure_round15.rst`; every run in
`runs/index.rst`.

- `ilm_slice`: R36 from synthesis, its first post-route ECO EC53, then the
  post-route stages that `make signoff` now runs (the further route RR8,
  the clock regrouping CR3 and the hold round EC54), threshold swaps (none
  proposed) and final views. **S63, SIGNOFF PASS**, 27 checks: setup
  +4.3 ps, hold +3.4 ps, `lkp_*` output hold +3.4 ps at FF, clock slew
  38.9 ps; lvs, routing and drc clean (commit e2d47be).
- `ilm_expansion`: R37 from synthesis, its first post-route ECO EC55, the
  hold round EC56 taken as the routed database, the setup swaps SW4 and
  the hold swaps HS5, and final views. **S64, SIGNOFF PASS**, 27 checks:
  setup +2.6 ps, hold +1.7 ps at FF; lvs, routing and drc clean (commit
  e2d47be).
- `pilica_ilm`: RT21 on R36's and R37's tree views (the router's
  database: 1 M2 spacing at `u_expansion`'s edge, no short), its
  post-route ECO on the final views set aside (EC57), the clock
  regrouping CR4 (commit 6c2ace0), finished on the final views and GDS.
  **S66, SIGNOFF OPEN**: 25 checks pass, lvs, drc, clocks and levels
  among them, and routing has no short or open; open under pending rows:
  setup -42.7 ps and output setup -46.3 ps at SS, hold -13.5 ps at FF,
  134 slew pins at SS, the M2 spacing, and the drop ('tool:' row).

The RTL was frozen at commit 00c4d35 (specification, section 15) with two
changes since, each named with its reason in its commit (69958d2,
76d06c7). Function sign-off (lock, design, bench, coverage, mutants)
passes at every level in CI.

How the layout is made: `make signoff` builds the partitions to their
trees, writes the trees' views, and builds the top on them to its
router's database (`make top-routed`: 4 threads to the tree, 6 for the
global route, 8 for the detailed route) while each partition is routed,
takes its first post-route ECO and the post-route stages that
`POST_ROUTE_LEVEL` names in `flow/flow.mk` (the slice: the further route
with the violation's track held clear, the clock regrouping and a hold
round at 1 ps; the expansion partition: a hold round at 2 ps, taken as
the routed database when its route is no worse), its threshold swaps and
its final views (`make partition-LEVEL`); the top's ECO and finish then
read the final views and GDS, with the top's own post-route stage, the
clock regrouping, between them (`make top-gds`). Thread counts are pinned,
since the router's result depends on them. In this round those targets
were run one by one in that order, not as one `make signoff`; the
partitions' stages up to their first ECO and the top's up to its router's
database ran at commit e036654, whose flow does not differ there, and
S65 ran on a copy of the top's finish made in a second folder (the
make's own finish gave the same netlist, DEF and routed database). The
scripts of earlier rounds' trials (`eco-route-repair` without the
keepout, the top's relink, the ECO's steps 7 and 8 in
`flow/scripts/eco_ports.tcl`, which run only where `ILM_ECO_STEPS` names
them) stay in the tree; no kept database carries steps 7 and 8.

Layout pictures: `doc/pictures/ilm_slice_routed_s63.png` (the slice of
S63) and `doc/pictures/ilm_expansion_routed_s64.png` (the expansion
partition of S64) and `doc/pictures/pilica_ilm_cells_rt21.png` and
`doc/pictures/pilica_ilm_routed_rt21.png` (the top of S66), made by `make
picture-routed-LEVEL` and reduced in size.

Every timing figure of a path through a fakeram (the SRAM read from a
macro's clock pin into a register, and the address, data and enable paths
into a macro) rests on the fakerams' typical view (0.7 V, 25 C, with 0.90
and 1.10 on their cell delays at FF and SS) and is an estimate; flat
timing reports those paths by themselves (specification, section 13.1).

`.ci/run` passed on commit e036654 when it landed, in 1,137 s (run F15),
and on clean clones with an empty HOME and a bare PATH of commit 2c2b326,
11 of 11 checks in 516 s (run F16; pip refused, and the script's apt
fallback installed pytest and numpy), and of commit 06c8336, 11 of 11 in
665 s (run F17). The commit since changes only this README and the run
table.

## Targets and measured results

The figures below come from the commit and run named in each row, and
describe the handed-off layout unless a row says otherwise; figures of
earlier layouts are in the run records. Runs are listed in
`runs/index.rst`, with records in `runs/`. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates (10% on the fakerams) and 25 ps of
setup uncertainty unless a row names another corner. The bench figures
(throughput, latency, slots lost) are the same on the current design (CI's
function sign-off, and S63 and S64: `bench_headers_per_cycle` 4,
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
| Partition timing, extracted | met at SS and FF | slice: setup +4.3 ps, hold +3.4 ps at FF (met); expansion: setup +2.6 ps, hold +1.7 ps at FF (met), every mode. Paths through a fakeram are estimates on its typical view | e2d47be, runs S63, S64 |
| Top timing on partition views | met at SS and FF | RT21 with CR4: setup -42.7 ps (21 endpoints) and output setup -46.3 ps (9) at SS, hold -13.5 ps at FF (38), -8.3 ps at SS, -3.7 ps at TT (miss) | 6c2ace0, run S66 |
| Flat timing across both levels | met at SS and FF, extracted parasitics | not measured on the handed-off layout (not run) | none |
| Insertion delay, skew across the hierarchy | 595 ps, 100 ps | not measured on the handed-off layout (flat timing not run) | none |
| Lookup crossing hold, flat | met at SS and FF (section 13.3 budget: +30 ps at the expansion inputs, -60 ps at the slice outputs) | not measured flat on the handed-off layout; the slice's `lkp_*` outputs against the -60 ps minimum output delay: +3.4 ps at FF (met) | e2d47be, run S63 |
| SRAM paths, flat (estimates on the typical view) | met at SS and FF | not measured on the handed-off layout (flat timing not run) | none |
| Partition tree latency | common target within 10 ps | 360 ps target; the slice's tree step 360.7 ps mean register latency after repair (R32, repeated by R34); sign-off's clock latency of the final views not measured | cff0061, run R32 |
| H-tree tap spread | 20 ps at SS and FF | `make tap-report` not run on the handed-off layout; RT21 on the final views, read by its post-route ECO before any swap: 12.7 ps (SS) and 15.2 ps (FF) | e2d47be, run EC57 |
| Hold buffers | under 10% of cell area | ilm_slice 8.49%, ilm_expansion 9.22%, pilica_ilm 6.92% (the final databases of S63, S64 and S66, met) | 6c2ace0, `make check-hold-buffers-LEVEL` |
| Utilization | slices 52%, expansion 54%, each within 2 points (routed) | ilm_slice 54.77% (miss: the flow's hold cells and the ECOs' delay cells); ilm_expansion 54.25% (met) | e2d47be, `scripts/utilization.tcl` on the final databases of S63 and S64 |
| Global route | no overflow | ilm_slice R36: none (met); ilm_expansion R37 repeats R33's 4 units (miss); pilica_ilm RT21 repeats RT19's 25 (M6 13, M4 8; miss) | e036654, runs R36, R37, RT21 |
| Static IR drop | 2.5% per rail (1.0% partitions, 1.5% top) | ilm_slice 0.48% (VDD), 0.47% (VSS); ilm_expansion 0.55% (VDD), 0.56% (VSS) (met); the top: sign-off's 6.97% and 6.30% stand under a 'tool:' row, and `make check-top-ir` was not run | e2d47be, runs S63, S64; 6c2ace0, run S66 |
| SLVT share | at most 32% of cells | ilm_slice 14.5%, ilm_expansion 4.8%, pilica_ilm 2.2% of its own 21,418 cells (met) | 6c2ace0, `make check-vt-share-LEVEL` |
| Channels, outline | channels at most 12 um; about 1:1.2, taller north-south; die area at most 57,000 um2 | channels 10.008 to 10.056 um, strips 12.0 and 12.012 um; die 218.322 x 260.82 um (1:1.195), 56,943 um2 | 4ec78b5 (specification, section 10.1) |
| Cells and power | about 112,000 cells and 28 SRAM macros; power per level on the workload | ilm_slice 11,653 cells (taps and fill left out) and 42.79 mW at TT on the workload; ilm_expansion 37,266 cells and 67.98 mW; pilica_ilm 21,418 cells of its own and 268.87 mW (sign-off's figure for the level); 105,296 cells in all with four slices | e2d47be, runs S63, S64; 6c2ace0, run S66 |
| Routing layers | partitions to M5, top to M7 | M5 and M7 (floorplan check) | 83241bd, run R4 |
| Scan chains | at most 1,000 flops | longest: slice 704, expansion 847, top 756 (own) | 83241bd, run R4 |
| DRC, LVS, GDS | clean | slice and expansion: GDS, drc, lvs and routing clean (met); top: GDS merged, lvs and drc pass, no short or open, 1 M2 spacing at `u_expansion`'s edge (miss) | e2d47be, runs S63, S64; 6c2ace0, run S66 |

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
- `ilm_slice` and `ilm_expansion` are signed off on layouts that `make
  signoff` builds: S63 and S64, SIGNOFF PASS (lvs, routing and drc clean,
  setup and hold met at every corner and mode, the slice's `lkp_*`
  outputs meet the lookup crossing's -60 ps minimum output delay, clock
  slew within 60 ps at TT); the slice's global route has no overflow
  (R36).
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
  again: on R32's router database (probe EP1), in EC41, EC43, EC48 to
  EC52, and in the fifteenth round's EC54, EC56 and the top's ECO (whose
  logs were read for it) every destroyed net was routed.
- `runs/signoff.csv` holds the figures of the last sign-off run of each
  level with `--record` (S63 for the slice, S64 for the expansion
  partition, S66 for the top).
- The top's items that failed at commit e036654 pass in S66: no routing
  short, lvs and drc pass (the drc deck on 119 of the die's 594 windows);
  its clock slew is within 60 ps at TT after the regrouping CR4.

Open, in order of importance:

- `pilica_ilm`: S66 is SIGNOFF OPEN on RT21 with CR4. Setup -42.7 ps at
  SS (`scan_in[15]` to `u_slice2/scan_in[1]`, 21 endpoints), output
  setup -46.3 ps (9), hold -13.5 ps at FF (`desc_in_data[46]` to
  `u_north.u_desc_stage1.out_data[46]`, 38 endpoints) and -8.3 ps at SS,
  134 slew pins at SS (`res2_stack[88]` at 669.7 ps against 320), one M2
  spacing at `u_expansion`'s edge. Causes, found on RT20's global route
  (which RT21 repeats): `scan_in[16]`'s input buffer stands 121.7 um from
  its port and drives 158 um to `u_slice2/scan_in[2]`, whose own setup
  time is 90 ps; the `res2_stack` output buffers stand in the east
  channel about 100 um from their ports. The post-route ECO's repeater
  steps took slew pins from 122 to 82 and hold to -6.3 ps but setup to
  -257.8 ps (EC52, set aside; cause not analysed); its default steps on
  the final views took hold to -6.3 ps and were set aside for two more
  slew pins (EC57).
- Flat timing, the skew and insertion across the hierarchy, the tap
  report and the top's drop (`make check-top-ir`) have not run on the
  handed-off layout; their last figures (FT11, TR12, IR12) are of an
  earlier layout and in the record of the twelfth round.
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
| `make partition-LEVEL`, `make top-routed`, `make top-gds` | the stages of `make signoff`: a partition from its tree to its final views (with its post-route stages, `POST_ROUTE_LEVEL` in `flow/flow.mk`, and threshold swaps); the top on the partitions' tree views to its router's database; the top's ECO, post-route stages and finish on the final views |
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
