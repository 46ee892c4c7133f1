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

**Status: the expansion partition is signed off (S52, SIGNOFF PASS); the
slice (S53) and the top (S55) are not.** The handed-off layout and its
sign-off runs (record `runs/closure_round12.rst`; every run in
`runs/index.rst`):

- `ilm_expansion`: R29 with its post-route ECO EC33 (setup -11.3 to
  +2.6 ps, routed to no violation) and the hold swaps HS1 (a leaf clock
  buffer and one register to other threshold flavours). **S52, SIGNOFF
  PASS**, 27 checks: setup +2.2 ps, hold +0.3 ps at every corner and mode.
- `ilm_slice`: R31 with its post-route ECO routed further (RR1, RR2, RR4:
  516 to 5 router violations) and its setup swaps. S53, SIGNOFF OPEN, 25
  checks pass: setup +3.8 ps, hold +1.3 ps and the `lkp_*` output hold
  met; open under their pending rows: 5 routing violations at the
  macros' edges and one LVS short (`net1528` with `net3713`, M3).
- `pilica_ilm`: RT18's router database read again on the partitions'
  final LEF (`make relink-pilica_ilm`), without a post-route ECO: every
  ECO of RT18 (EC30, EC34 to EC38) was set aside or stopped, and the ECO
  was found to leave nets without wires (see Open). S55, SIGNOFF OPEN, 24
  checks pass (lvs, drc, macros among them); open under their pending
  rows: setup -35.5 ps and output setup -51.6 ps at SS, hold -18.9 ps at
  FF and -2.9 ps at TT, 88 slew pins on the result ports, 2 M2 spacings
  at `u_expansion`'s edge, the drop ('tool:' row) and levels (the slice).

The figures of S55 and of the checks below were made in the top's
worktree at commit 73b49c3; S52 at commit 57d7897 and S53 at commit
e78414f, each with the pending rows of commit c89d395. The RTL was frozen
at commit 00c4d35 (specification, section 15) with two changes since,
each named with its reason in its commit (69958d2, 76d06c7). Function
sign-off (lock, design, bench, coverage, mutants) passes at every level
in CI.

How the handed-off layout was made, beyond `make signoff`: the
partitions' kept ECO databases were routed further by hand (`make
eco-route-repair-LEVEL` with `ILM_REPAIR_AGAIN=1`, and for the slice
`ILM_REPAIR_NETS=1`), finished with `make finish-routed-LEVEL`, swapped
(`make swap-LEVEL`, and for the expansion partition `make
swap-hold-ilm_expansion`); the top was relinked and finished by ORFS's
do- targets and its GDS merged again on the final partitions. A rebuild
by `make signoff` runs the same stages in order but not the hand-run
further routes, and is not known to reproduce these databases.

Layout pictures of the handed-off databases:
`doc/pictures/ilm_slice_routed_rr4.png`,
`doc/pictures/ilm_expansion_routed_hs1.png` and
`doc/pictures/pilica_ilm_routed_rt18.png` with its cells-only view above
(made by `flow/scripts/picture.tcl`, as `make picture-routed-LEVEL` does,
and reduced in size).

Every timing figure of a path through a fakeram (the SRAM read from a
macro's clock pin into a register, and the address, data and enable paths
into a macro) rests on the fakerams' typical view (0.7 V, 25 C, with 0.90
and 1.10 on their cell delays at FF and SS) and is an estimate; flat
timing reports those paths by themselves (specification, section 13.1).

`.ci/run` passed 11 of 11 checks on a clean clone of commit 958ec5d, with
an empty HOME and a bare PATH (the system's Python, with pytest and numpy
already installed from apt on this machine, so the script's apt fallback
itself did not run), in 581 s (run F13); the commit after it changes only
this README, the run table and the round's record.

## Targets and measured results

The figures below come from the commit and run named in each row, and
describe the handed-off layout unless a row says otherwise; figures of
earlier layouts are in the run records. Runs are listed in
`runs/index.rst`, with records in `runs/`. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates (10% on the fakerams) and 25 ps of
setup uncertainty unless a row names another corner. The bench figures
(throughput, latency, slots lost) are the same on the current design (CI's
function sign-off, and S52, S53 and S55: `bench_headers_per_cycle` 4,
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
| Partition timing, extracted | met at SS and FF | slice: setup +3.8 ps, hold +1.3 ps, `lkp_*` output hold met (met); expansion: setup +2.2 ps, hold +0.3 ps (met). Paths through a fakeram are estimates on its typical view | e78414f, run S53; 57d7897, run S52 |
| Top timing on partition views | met at SS and FF | setup -35.5 ps (`scan_in[15]` to `u_slice2/scan_in[1]`, 12 endpoints), output setup -51.6 ps (23), hold -2.9 ps (TT) and -18.9 ps (FF, 49 endpoints) (misses) | 73b49c3, run S55 |
| Flat timing across both levels | met at SS and FF, extracted parasitics | setup -102.3 ps (SS; `scan_in[16]` to `u_slice2/s2_stack[14]`), +101.2 ps (FF); hold -14.0 ps (SS), -18.9 ps (FF) (misses); shift mode the same hold | 73b49c3, run FT11 |
| Insertion delay, skew across the hierarchy | 595 ps, 100 ps | insertion 651.8 ps (SS, miss) and 430.4 ps (FF); skew 140.9 ps (SS, miss) and 97.8 ps (FF) | 73b49c3, run FT11 |
| Lookup crossing hold, flat | met at SS and FF (section 13.3 budget: +30 ps at the expansion inputs, -60 ps at the slice outputs) | +110.7 ps (SS), +23.7 ps (FF) (met; `u_expansion/u_lane1.s9_stack[156]` at FF) | 73b49c3, run FT11 |
| SRAM paths, flat (estimates on the typical view) | met at SS and FF | read setup +409.0 / +503.7 ps, read hold +95.1 / +113.9 ps, write setup +192.1 / +526.3 ps, write hold +59.0 / +6.0 ps (SS / FF; met, estimates) | 73b49c3, run FT11 |
| Partition tree latency | common target within 10 ps | 360 ps target; sign-off's clock latency at SS: ilm_slice 363.1 ps, ilm_expansion 354.4 ps (within 10 ps); skew inside them 81.4 and 95.7 ps | e78414f, run S53; 57d7897, run S52 |
| H-tree tap spread | 20 ps at SS and FF | 24.2 ps (SS) and 25.0 ps (FF) on the routed top (misses; `make tap-report`, `scripts/tap_spread.py`) | 73b49c3, run TR12 |
| Hold buffers | under 10% of cell area | ilm_slice 8.78%, ilm_expansion 9.90%, pilica_ilm 6.77% of its own cells; whole block 8.81% (routed, final databases) | 35ba03f (partitions) and 73b49c3 (top), `make check-hold-buffers-LEVEL` (round 12) |
| Utilization | slices 52%, expansion 54%, each within 2 points (routed) | ilm_slice 55.08% (miss: the post-route ECO's delay cells); ilm_expansion 54.55% | 35ba03f, `scripts/utilization.tcl` on the final databases (round 12) |
| Global route | no overflow | ilm_slice R31: 60 overflow units (M3 32, M5 24) at the corridor mouth (miss); pilica_ilm RT18: 264 (M6 213) (miss); ilm_expansion R29: its global route log was replaced by a stopped run and its figure is not kept | aa21e9a, run R31; 023caa5, run RT18 |
| Static IR drop | 2.5% per rail (1.0% partitions, 1.5% top) | ilm_slice 0.67%, ilm_expansion 0.67% (the ir check passes); pilica_ilm: the sign-off's analyzer, which draws each partition's whole current at one point, reads 6.99% (VDD) and 6.31% (VSS) ('tool:' row); the stand-in `scripts/top_ir.py` with S55's powers reads 1.64% (VDD, 11.5 mV) and 1.98% (VSS, 13.8 mV), the top's own cells (miss) | e78414f, run S53; 57d7897, run S52; 73b49c3, runs S55, IR12 |
| SLVT share | at most 32% of cells | ilm_slice 13.8%, ilm_expansion 4.8%, pilica_ilm 2.5% (routed, final databases) | 35ba03f (partitions) and 73b49c3 (top), `make check-vt-share-LEVEL` (round 12) |
| Channels, outline | channels at most 12 um; about 1:1.2, taller north-south; die area at most 57,000 um2 | channels 10.008 to 10.056 um, strips 12.0 and 12.012 um; die 218.322 x 260.82 um (1:1.195), 56,943 um2 | 4ec78b5 (specification, section 10.1) |
| Cells and power | about 112,000 cells and 28 SRAM macros; power per level on the workload | block, routed: 106,142 standard cells (every slice counted, taps and fillers left out) and 28 SRAM macros; workload power at TT: ilm_slice 42.85 mW, ilm_expansion 68.14 mW, pilica_ilm 269.49 mW with the partitions | 73b49c3, runs S53, S52, S55 |
| Routing layers | partitions to M5, top to M7 | M5 and M7 (floorplan check); the expansion partition's final routes stay on M2 to M5 | 83241bd, run R4; round 12 |
| Scan chains | at most 1,000 flops | longest: slice 704, expansion 847, top 756 (own) | 83241bd, run R4 |
| DRC, LVS, GDS | clean | expansion: GDS, drc, lvs and routing clean; slice: drc clean, 5 routing rule violations and 1 LVS short at the macros' edges; top: lvs and drc clean, 2 M2 spacings at the expansion partition's edge | 57d7897, run S52; e78414f, run S53; 73b49c3, run S55 |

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
- `ilm_expansion` is signed off: S52, SIGNOFF PASS.
- The slice meets setup and hold at every corner and mode, and its
  `lkp_*` outputs meet the lookup crossing's -60 ps minimum output delay
  (S53); the top's macros check passes on the partitions' final LEF (S55).
- The constraints compose across the lookup crossing (specification,
  section 13.3), and the lookup crossing meets hold flat at SS and FF
  (FT11). The shift mode of every level holds the scan flops' SE pins,
  and a capture mode times `scan_en` at SS and FF.
- The project's own checks are written and each was seen to fail on a bad
  input: utilization, floorplan, hold-buffer share, SLVT share, flat timing,
  tap spread, IR share, the top's drop with the partitions' current spread,
  four-state simulation and scan shift (`runs/checks.rst`,
  `runs/targets.rst`, `runs/verification.rst`).
- The post-route stages are scripted: the ECO (`flow/scripts/eco_route.tcl`),
  the further route of a kept or set-aside ECO database, which may reroute
  the nets its router report names with the global route kept off the
  macros' obstructed layers (`flow/scripts/eco_route_repair.tcl`), and the
  threshold swaps for setup and for hold on the finished database, timed
  on sign-off's own extraction one corner and mode a session
  (`flow/scripts/eco_swap.tcl`; the hold direction may swap a capturing
  register's leaf clock buffer, kept only when no worst or total slack
  gets worse). Scripts and options of earlier trials that the current
  builds do not use stay in the tree, off by default: the top's
  global-route options of RT12 and RT12b (commit 28b34af) and the ECO's
  tap swaps (commit a8cd5a4), which the top's configuration still names
  but which no kept ECO of RT18 carries.
- `runs/signoff.csv` holds the figures of S52, S53 and S55 (sign-off with
  `--record`).

Open, in order of importance:

- `pilica_ilm` (S55): hold at FF (-18.9 ps, 49 endpoints; -7.6 ps on
  RT11d in S39), setup on the slices' scan inputs (-35.5 ps; -18.6 ps in
  S48 before the slice's ECO added delay cells at its scan inputs, which
  take 113 ps of setup time at SS), the result ports' long routes (88 slew
  pins, output setup -51.6 ps), 2 router spacings (1 in S39), and levels.
  Its post-route ECO leaves nets without wires: the incremental global
  route gives no guide to a net whose wires the ECO destroyed unless the
  route's own callbacks saw it change, and the router neither routes such
  a net nor counts it (81 nets in EC36, 64 in EC38). The ECO now counts
  them as violations, so no such result is kept; the ECOs' earlier
  figures on the top (EC29, EC34) were read with such nets unrouted. The
  setup swaps on the finished database aborted in OpenROAD after 62
  swaps (SW1); the step now reads a path's pins before any trial swap,
  untried on the top.
- `ilm_slice` (S53): 5 router violations at the macros' edges and one
  LVS short, left by R31's global route (60 overflow units at the corridor
  mouth); mending it needs the slice laid out again. Its routed
  utilization is 55.08% (window 50 to 54%).
- Flat timing FT11: setup -102.3 ps at SS on the same scan inputs, hold
  -14.0 / -18.9 ps (-17.6 ps at FF in FT7), skew 140.9 ps at SS (limit
  100 ps; 112.3 ps in FT7) and 97.8 ps at FF (80.3 ps in FT7), insertion
  651.8 ps at SS (limit 595 ps; 624.0 ps in FT7). The skew comes from the
  partitions' own trees (95.7 ps inside the expansion partition, 81.4 ps
  inside each slice, S52 and S53), which this round did not rebuild.
- H-tree taps 24.2 ps (SS) and 25.0 ps (FF) apart (TR12; 21.9 / 24.0 ps
  on RT11d): the ECO's tap swaps (19.9 ps in EC30) went with its
  set-aside results.
- The top's static drop stays open with a 'tool:' reason: the sign-off's
  analyzer draws each partition's whole current at one point in the
  partition's middle (specification, section 12.4), again in S55;
  `scripts/top_ir.py` (`make check-top-ir`) stands in and reads 1.64% /
  1.98% (IR12), against the top's 1.5% and 1.62% / 1.96% on RT11d.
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
