.. ===========================================================================
.. closure_round15.rst : make signoff runs the stages of the signed-off layouts
.. ===========================================================================

==========================
Closure, fifteenth round
==========================

``make signoff`` on a clean checkout of commit e036654, run on two other
machines, built each partition only to its first post-route ECO, finish
and threshold swaps, and the top at 14 threads on the partitions' final
views. Its sign-off runs failed on items that no pending row named (the
figures below are those runs'):

- ``ilm_slice``: one M4 spacing at ``u_node_b1``'s pin edge (25.736,
  80.796 um), and three corridor registers at 119.73 ps of clock slew at
  TT (limit 60): the first ECO's database, without the further route and
  the clock regrouping that the signed-off slice had taken by hand (RR6,
  CR1 and EC45 in the thirteenth round; record, closure thirteenth round).
- ``ilm_expansion``: hold -0.97 ps at FF, ``scan_in[4]`` to
  ``u_lane3.s9_strip[2]/SI``, in every mode: the first ECO's database
  with its threshold swaps, without the hold round.
- ``pilica_ilm``: two routing shorts on M4 at x 185.220 um (y 255.141 and
  256.233 um), VSS to ``net9118`` and to ``_04951_``, the lvs short of
  VSS with both nets, and four M4.AUX.3 bends at the same place. A probe
  of this round's top floorplan (``openroad`` on ``3_place.odb``, one
  thread) puts a VSS M5 strap of the north strip at x 185.16 to 185.28 um
  and VSS M2 rails at y 255.141 and 256.221 um, so the two wires most
  likely crossed the M4 pads of that strap's via stacks. That 14-thread
  layout was not built here; this round's top, routed at 8 threads on the
  tree views as RT19 and RT20 were, has no short (RT21, S65, S66).

This round makes ``make signoff`` run what the signed-off layouts took
(commit e2d47be): each partition's post-route stages after its first ECO
(``POST_ROUTE_LEVEL`` in ``flow/flow.mk``, each at its own thread count),
and the top built on the partitions' tree views at 4, 6 and 8 threads
while the partitions route, then its ECO and finish on the final views.
Every level was built from an empty build folder: at commit e036654 (a
worktree) the partitions to their first ECO and finish, and the top to
its router's database, stages in which the two commits do not differ; at
commit e2d47be from there by ``make partition-LEVEL`` and ``make
top-gds``, whose finish ran the post-route stages and the finish again.
The RTL, the constraints, the limits and the lookup crossing's budget are
unchanged. The sign-off command was at version
1.6d. Every figure names its run; runs are listed in ``runs/index.rst``.

Threads: 7 for each partition to its first ECO and for the slice's
post-route stages, 4 for the expansion partition's hold round, 4, 6 and 8
for the top's tree, global route and detailed route, 8 for its ECO; the
three routers ran side by side on 15 cores (48 GB; at most 42.8 GB in use).

1 The slice (R36 to S63)
========================

- R36 (``make -j2 NUM_CORES=7 finish-ilm_slice finish-ilm_expansion``):
  global route without overflow, setup -4.45 ps and hold -10.78 ps after
  its repair; detailed routing to 4 violations (R34: the same).
- EC53, its first ECO in the same make: setup +2.8 to +4.3 ps, hold -17.5
  to +0.8 ps, 4 to 1 router violation: kept (EC48: the same).
- ``make NUM_CORES=7 partition-ilm_slice``, whose ``finish-ilm_slice``
  ran the post-route stages:

  - RR8 (repair): the track of the violation held clear on M4 at (25.565,
    80.784) um; 1 to 0 violations in 676 s: kept (RR7: the same).
  - CR3 (regroup): the same four leaf nets routed again in 430 s, 0
    violations, no net without wires: kept (CR2: the same).
  - EC54 (hold, 1 ps): hold -20.3 to +3.9 ps, setup +2.3 ps, 0 violations:
    kept (EC49: the same).

  then the threshold swaps SW3 (none proposed) and HS4 (none proposed),
  and the final views.
- S63 (``make SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record
  signoff-run-ilm_slice``): **SIGNOFF PASS**, 27 checks. Setup +4.3 ps
  (SS, func, ``rst_n`` to ``reset_n_local``), hold +3.4 ps (FF), the
  ``lkp_*`` outputs' hold against the -60 ps minimum output delay +3.4 ps
  at FF; routing: 0 violations, 0 shorts, 0 opens; drc 0; lvs pass; clock
  slew 38.9 ps at TT (``s5_slot[140]``; limit 60); drop 0.482% (VDD) and
  0.466% (VSS) against 1%; 42.79 mW at TT on the workload; 11,653 cells.
  Its recorded figures equal S58's, so ``runs/signoff.csv`` did not
  change.

2 The expansion partition (R37 to S64)
======================================

- R37 (the same make as R36): detailed routing to 3 violations (R35: 3).
- EC55, its first ECO: setup -6.2 to +2.3 ps, hold -31.9 to -4.0 ps, 3 to
  0 violations: kept (EC50: the same). Its 200 delay cells, the step's
  limit, left 366 endpoints under the 6 ps margin of port paths on its
  own extraction.
- ``make NUM_CORES=7 partition-ilm_expansion``:

  - EC56 (hold, 2 ps, four threads): 21 delay cells, among them a second
    BUFx2 ahead of ``u_lane3.s9_strip[2]/SI`` (hold -3.9 ps, setup 29.2
    ps on the ECO's extraction); setup +2.1 to -1.6 ps, hold -3.9 to -2.3
    ps, 0 to 0 violations: set aside by its own check, then taken as the
    routed database (adopt: its route left no more violations).
  - SW4 (setup swaps on sign-off's extraction): setup -1.4 to +2.7 ps at
    SS by three delay cells of the flow to the low flavour (the scan
    inputs 3 and 10, ``grt_hold_29906``); the swap of
    ``scan_port_buffer_scan_in_4_delay1_restored``, proposed for
    ``u_lane3.s9_strip[2]/SI``, was dropped by its hold check at FF in
    func mode (7.4 to -0.9 ps).
  - HS5 (hold swaps): hold at FF -2.2 to +2.0 ps by three swaps, kept at
    every corner and mode: the leaf clock buffers of
    ``u_lane1.s12_stack[239]`` and ``u_lane1.s11_hop[5]`` to the
    super-low flavour, and the register ``u_lane1.s12_stack[239]`` to the
    regular one (its hold -2.2 ps, where the hold round had found its
    setup slack, 17.9 ps, too small for a delay cell).

- S64 (``make SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record
  signoff-run-ilm_expansion``): **SIGNOFF PASS**, 27 checks in 1,518 s.
  Setup +2.6 ps (SS, func, ``lkp0_stack[201]`` to
  ``u_lane0.s9_stack[201]/D``), hold +1.7 ps at FF in every mode
  (``scan_in[8]`` to ``u_lane1.s12_stack[239]/SI``; ``scan_in[4]`` to
  ``u_lane3.s9_strip[2]/SI`` no longer the worst); routing: 0 violations,
  0 shorts, 0 opens of 38,674 nets; drc 0; lvs pass; clock slew 44.9 ps
  at TT; drop 0.551% (VDD) and 0.558% (VSS) against 1%; 67.98 mW at TT on
  the workload; 37,266 cells. Recorded.
- On S64's final database the project's scripts read: utilization 54.25%
  (window 52 to 56%), hold buffers 9.22% (limit 10%), SLVT share 4.8%
  (limit 32%). On S63's: 54.77% (window 50 to 54%: a miss, the same
  figure as S58's), 8.49% and 14.5%.

3 The top (RT21 to S65)
=======================

- RT21 (commit e036654, in the worktree; the steps of ``make
  top-routed``): synthesis and tree at 4 threads on R36's and R37's tree
  views, global route at 6: setup -52.30 ps and hold +3.09 ps after its
  repair (RT20: the same); detailed route at 8 threads in 50 min to 1
  violation, an M2 spacing of ``_03362_`` to ``u_expansion``'s edge at
  (72.563, 19.890) um (RT20: the same). Its router leaves no short.
- EC57, the top's post-route ECO on the final views (``make top-gds``,
  eight threads, commit e2d47be): routed taps before any swap 12.7 ps (SS)
  and 15.2 ps (FF); round 1: 2 port buffers, 42 delay cells, 0 router
  violations (1 before), setup -47.3 to -47.5 ps, hold -12.7 to -6.3 ps,
  slew pins 134 to 136: set aside for the slew pins; round 2 (design
  rules on its routed wires): 445 violations after 20 passes, setup
  -196.7 ps, hold -6.6 ps, 123 slew pins: set aside (EC43: the same
  outcome). Finished by ``finish-routed-pilica_ilm``.
- S65 (full, seven threads, ``--record``, on that finish; run in a second
  folder from a copy of RT21's router database while the ECO's second
  round ran, since the ECO restores that database when it sets a round
  aside; the make's own finish gave the same netlist, DEF, SDC and routed
  database, byte for byte): **SIGNOFF FAIL**, 23 checks pass, among them
  lvs, drc (the deck on 119 of the die's 594 windows) and routing's
  shorts and opens. Failed: clocks, 86.9 ps of clock slew at TT on
  ``u_north.u_desc_stage1.out_data[273]`` (limit 60, 1 of 4,538 pins),
  whose leaf stood 92.0 um away in the west channel while a leaf of the
  same gate stood 4.4 um from it; and levels, whose pending row named the
  partitions' runs, which now pass (the row was removed). Open under
  their pending rows: slew, setup, output setup, hold, the M2 spacing and
  the drop ('tool:' row).
- CR4 (commit 6c2ace0: the regrouping as the top's post-route stage, 48
  um, leaves held dont_touch passed over; ``make top-gds`` again, after
  the ECO's set-aside report was moved aside by hand, as the recipe now
  does after a set-aside ECO): 1 register moved, 2 leaf nets
  routed again in 1,241 s, 1 violation before and after (the M2 spacing):
  kept; finished again.
- S66 (full, twelve threads, ``--record``, on the make's own finish of
  RT21 with CR4, commit 6c2ace0): **SIGNOFF OPEN**, 25 checks pass, lvs,
  drc (119 of 594 windows), clocks (44.5 ps of clock slew at TT, 0 of
  4,538 pins over) and levels (S63 and S64 PASS) among them; routing has
  no short and no open. Open under their pending rows: setup -42.7 ps at
  SS (``scan_in[15]`` to ``u_slice2/scan_in[1]``, 21 endpoints), output
  setup -46.3 ps (9), hold -13.5 ps at FF (``desc_in_data[46]`` to
  ``u_north.u_desc_stage1.out_data[46]/D``, 38 endpoints; S65: 36), -8.3
  ps at SS and -3.7 ps at TT; 134 slew pins at SS (``res2_stack[88]`` at
  669.7 ps against 320); the M2 spacing; the drop, 6.97% (VDD) and 6.30%
  (VSS) at ``u_expansion`` ('tool:' row). 268.87 mW; 21,418 cells of its
  own. Recorded.
- On S66's final database: hold buffers 6.92% (limit 10%), SLVT share
  2.2% (limit 32%), utilization 28.97% (no target at the top).

4 Sign-off
==========

Both partitions are signed off on layouts that ``make signoff`` builds:
S63 and S64, SIGNOFF PASS. The top's S66 is SIGNOFF OPEN, its misses
under pending rows. The items that failed at commit e036654 outside the
pending rows pass: the slice's routing (0 violations) and clock slew
(38.9 ps at TT), the expansion partition's hold (+1.7 ps at FF), the
top's routing shorts (none), lvs and drc. The top's clock slew, which S65
failed on this round's layout, passes after CR4 (44.5 ps).

Not run in this round: ``make signoff`` as one command (its targets were
run one by one, as above), ``make checks`` as a whole (of its parts, the
utilization, hold-buffer and SLVT scripts ran on the final databases; the
floorplan check, flat timing, the tap and drop checks, four-state
simulation and scan shift did not), ``make tap-report`` and ``make
check-top-ir``.
