.. ===========================================================================
.. index.rst : table of runs
.. ===========================================================================

==================
Pilica-ILM Runs
==================

1 Flow runs
===========

Every flow run is listed below with the commit of its sources. WNS and TNS
are setup figures at the slow corner with ideal clocks, scan flops, clock
gates, 5% derates (10% on the fakerams) and 25 ps of uncertainty, from the
flow's timing report after detailed placement (``make timing-LEVEL``). Hold,
overflow and DRC are not measured before the clock tree and routing, which
have not been run. Utilization is the specification's figure, measured by
``scripts/utilization.tcl``. Area is the standard-cell area without taps, from the flow's report (C1:
from the utilization script). Run P4 rebuilt every level from an empty
build folder and reproduced P2 and P3 exactly. C1 is the CI rebuild of the
expansion partition, whose utilization (49.15%) equals P4's. The placed
utilization of P4 is 47.94% for ilm_slice and 49.15% for ilm_expansion,
both inside the window before the clock tree.

.. table:: Flow runs

   ==========  ==============  =========  ========  ==========  ======  ========  =====  ==========  ===========
   Run         Level           Commit     Stage     WNS (ps)    TNS     Hold      Ovfl   DRC         Area (um2)
   ==========  ==============  =========  ========  ==========  ======  ========  =====  ==========  ===========
   P1          ilm_slice       working    place     -3.4        -56     not run   n/a    not run     1,669
   P1          ilm_expansion   working    place     -253.3      -1.4e6  not run   n/a    not run     5,502
   P2          ilm_slice       716e79b    place     +145.8      0       not run   n/a    not run     1,666
   P2          ilm_expansion   716e79b    place     +75.9       0       not run   n/a    not run     5,473
   P2          pilica_ilm      working    place     -125.9      -4,139  not run   n/a    not run     2,758
   P3          pilica_ilm      880ed0a    place     +16.2       0       not run   n/a    not run     2,626
   P4          ilm_slice       880ed0a    place     +145.8      0       not run   n/a    not run     1,666
   P4          ilm_expansion   880ed0a    place     +75.9       0       not run   n/a    not run     5,473
   P4          pilica_ilm      880ed0a    place     +16.2       0       not run   n/a    not run     2,626
   C1          ilm_expansion   1564d50    place     not read    n/a     not run   n/a    not run     5,374
   ==========  ==============  =========  ========  ==========  ======  ========  =====  ==========  ===========

The runs of the first pass past placement are listed below. They decided
the clock hooks and the floorplan changes of the record on the first trees
and routes. "Working" means uncommitted sources, which the next commit
named in the record holds.

.. table:: Runs of the first pass

   ======  ==============  =========  ===========  ==============================================================
   Run     Level           Commit     Stage        Result
   ======  ==============  =========  ===========  ==============================================================
   T1      ilm_slice       working    cts          stock tree: register arrivals 172 to 387 ps, 2,543 hold
                                                   endpoints, repair stopped at the buffer limit
   T2      ilm_slice       working    cts          clock gates ICGx4: gated branch means 258 to 319 ps
   G1      both            working    grt          overflow 9,151 (slice) and 84,803 (expansion) edges
   P5      partitions      85033bc    place        new floorplans; floorplan checks pass; utilization 47.76% and
                                                   48.52%
   T3      ilm_slice       85033bc    cts          mean latency 361.4 ps; hold buffers 9.75%; utilization 56.39%
   T4      ilm_expansion   85033bc    cts          mean latency 352.3 ps; hold buffers 12.65%; utilization 58.76%
   G3      partitions      85033bc    grt          project step; overflow 2,978 (slice) and 118 (expansion)
   R1      ilm_expansion   a1ecd6a    finish       routed in 20 iterations, 67 DRC shorts (48 on two clock
                                                   leaf nets over the macros, 12 on VDD, 7 at a macro); GDS
                                                   written; hold buffers 12.65%; utilization 58.76%
   R2      ilm_slice       a1ecd6a    route        detailed routing still running at the stop: 14,222
                                                   violations after the first iteration, 1,700 after the fifth
   S1      ilm_expansion   7da1a5a    sign-off     full ``signoff run``, SIGNOFF FAIL, 21 checks pass; failed: lvs (one short), electrical
                                                   (scan_en slew 0.416 ns, scan_out buffers), slack (setup
                                                   -31.7 ps at SS, hold -32.0 ps at FF), ir (0.88% and 1.02%),
                                                   routing (79 shorts), clocks (pin slew 105 ps at TT); passed:
                                                   lock, design, bench, coverage, rtl, equiv, structure,
                                                   crossings, size, placement, grid, macros, parasitics,
                                                   corners, power, gatesim, exceptions, constrained, drc, sdc,
                                                   mutants; record has no row yet; misses in signoff/pending
   H1      pilica_ilm      working    cts          H-tree on the old top: tap inputs within 17.0 ps (SS) and
                                                   15.5 ps (FF); repair stopped at the buffer limit
   H2      pilica_ilm      85033bc    cts, grt     placed partition views: 6,542 hold buffers; global route
                                                   8,453 overflowed edges after 20 iterations, stopped
   FT1     all levels      15cdd04    cts          flat timing of the tree databases with estimated wires:
                                                   insertion 489.3 ps, skew 84.4 ps (SS); setup -146.0 ps;
                                                   hold -1.6 ps (SS), -2.6 ps (FF)
   R3      ilm_slice       a1ecd6a    finish       detailed routing from G3, passes 0 to 10 on 10 threads (the
                                                   pass count given on the command line, in the configuration
                                                   since 8916e31): 1,310 violations; GDS and routed views
                                                   written; hold buffers 9.75%; utilization 56.39%
   A1      ilm_slice       5a7d4cc    views        tree-stage views (4_cts, propagated clock) for the top
   H3      pilica_ilm      5a7d4cc    cts          on slice tree-stage and routed expansion views: 304 hold
                                                   buffers; tap spread 17.5 ps (SS), 15.9 ps (FF)
   G4      pilica_ilm      6d2c648    grt          stock reserves: 9,884 overflowed edges after 10 extra
                                                   iterations, 6,368 after 20; restarted them (GRT-0273),
                                                   stopped
   G5      pilica_ilm      5a7d4cc    grt          reserves 15% and 5%: 2,939 after 5, 6,807 after 10;
                                                   restarted them (GRT-0273), stopped
   G6      pilica_ilm      8916e31    grt          tree rules off: 442 overflowed edges after 15; setup
                                                   -254.0 ps, hold -35.0 ps (estimated)
   S2      ilm_slice       5a7d4cc    sign-off     full ``signoff run --record``: SIGNOFF FAIL, 19 pass; failed
                                                   structure (three constant outputs of the specification,
                                                   then allowed), routing, drc, lvs, slack (setup -300.0 ps
                                                   at SS, hold -211.4 ps at FF), clocks (port skew 44.6 ps at
                                                   TT), electrical (slew 0.556 ns), ir (1.01% and 0.71%)
   S3      ilm_expansion   b1d5753    sign-off     S1 again with ``--record``: figures as S1; the only failure
                                                   not on the pending list was its record row
   S4      ilm_slice       8916e31    sign-off     full ``signoff run``: SIGNOFF OPEN, 21 pass; routing, ir,
                                                   drc, lvs, slack, clocks and electrical open (pending)
   R4      pilica_ilm      83241bd    finish       detailed routing from G6, passes 0 to 2 on 14 threads: 2,636
                                                   violations; GDS; final ECO stage (20 nets renamed, supply
                                                   pins tied); hold buffers 9.57% (block 10.80%)
   FT2     all levels      83241bd    finish       flat timing, extracted: setup -300.0 ps (SS), +55.4 ps
                                                   (FF); hold -193.2 ps (SS), -211.4 ps (FF); skew 279.7 ps,
                                                   insertion 752.9 ps (SS)
   S6      ilm_expansion   bde11b3    sign-off     full ``signoff run``: SIGNOFF OPEN, 22 pass; routing, ir,
                                                   lvs, slack, clocks and electrical open (pending)
   L1      pilica_ilm      bde11b3    levels       ``--only levels`` after S4 and S6: OPEN (both partition runs
                                                   OPEN)
   S5      pilica_ilm      83241bd    sign-off     full ``signoff run --record``: SIGNOFF FAIL, 20 pass; failed
                                                   macros (tree-stage slice LEF), routing, drc, lvs (155
                                                   shorts), slack (setup -222.2 ps, hold -44.1 ps at SS),
                                                   clocks, electrical (slew 0.957 ns), ir (19.5% and 17.2%),
                                                   levels (the expansion run said FAIL); misses in
                                                   signoff/pending
   R5      ilm_slice       4fae07d    finish       ``make signoff`` from a clean checkout, 7 threads: 1,310
                                                   violations, as R3
   R6      ilm_expansion   4fae07d    finish       the same: 67 violations, as R1
   S7      ilm_slice       4fae07d    sign-off     SIGNOFF OPEN, 21 pass; every figure as S4
   S8      ilm_expansion   4fae07d    sign-off     SIGNOFF OPEN, 22 pass; every figure as S6
   R7      pilica_ilm      4fae07d    finish       on the routed partition views, 14 threads: global route 389
                                                   overflowed edges; 2,847 violations after three passes
   S9      pilica_ilm      4fae07d    sign-off     SIGNOFF FAIL, 20 pass; failed macros and clocks (pending rows
                                                   that no longer fail) and record (setup -173.9 ps against
                                                   -222.2 ps recorded); setup -111.6 ps, hold -43.5 ps (FF),
                                                   IR 19.48%, 145 shorts; every design miss pending
   FT3     all levels      4fae07d    finish       flat timing of R5 to R7: setup -300.0 ps (SS), +2.0 ps (FF);
                                                   hold -193.2 and -211.4 ps; skew 282.7 ps, insertion 763.9 ps
   V3      all three       4fae07d    checks       ``make checks`` on R5 to R7: floorplan, utilization, SLVT
                                                   share, tap spread, four-state and scan shift (34 chains)
                                                   pass; hold share, flat timing and IR share fail
   ======  ==============  =========  ===========  ==============================================================

The trials of the second pass are listed below, with their record
(second-pass trials). They ran on copies of first-pass databases in build
folders of their own; "working" sources are those of the commit that adds
the record.

.. table:: Second-pass trials

   ======  ==============  =========  ===========  ==============================================================
   Run     Level           Commit     Stage        Result
   ======  ==============  =========  ===========  ==============================================================
   IR1     pilica_ilm      00f052a    place, grid  first-pass grid: analyzer 19.43% (VDD); spread partition
                                                   current (scripts/top_ir.py) 12.35% and 9.34%
   IR2-9   pilica_ilm      working    place, grid  eight grids and bump arrays; IR7 (M7 at 5.4 um, M8 and M9
                                                   2.0 um at 6.0 um, 5 x 7 bumps): 1.56% and 1.75%, taken
   O1      ilm_slice       working    place, grt   south macro row flipped: 2,179 overflowed edges (657 before)
   O2      ilm_slice       working    place, grt   both macro rows flipped: 653; not taken
   C1      ilm_expansion   working    cts, grt     gate clusters within 30 um: overflow 0 (118 before), two
                                                   crossing leaf nets gone; latency 363.7 ps; taken
   E1      ilm_slice       working    cts          first-pass tree again from a fresh placement: 1,833 hold
                                                   buffers, 9.75%
   D1      ilm_slice       working    cts          scan chains re-ordered by clock arrival: 1,754 hold
                                                   buffers, 9.37%; taken
   F1      ilm_expansion   working    cts          C1 and the re-order: hold buffers 9.99% (11.89% in C1)
   FP1     all levels      00f052a    finish       flat hold through the crossings: at least +61.9 ps (FF);
                                                   against the partitions' own slack, data 27.1 ps (header)
                                                   and 90.3 ps (lookup) later than the -33 ps budget
   F2      ilm_expansion   working    grt          route step with repair: setup -40.5 to -10.6 ps, hold
                                                   -40.6 to -35.8 ps (estimated); taken
   GD1     ilm_slice       working    cts, grt     one-thread route of D1 and E1: 3,261 and 3,120 overflowed
                                                   edges
   ======  ==============  =========  ===========  ==============================================================

The closure rebuild (record, closure rebuild) is ``make signoff`` from a
fresh clone of commit 7e9077c.

.. table:: Closure rebuild

   ======  ==============  =========  ===========  ==============================================================
   Run     Level           Commit     Stage        Result
   ======  ==============  =========  ===========  ==============================================================
   R8      ilm_slice       7e9077c    finish       global route 216 overflowed edges; 265 router violations
                                                   after 10 passes (1,310 in R5); hold buffers 7.25%,
                                                   utilization 53.61%
   S10     ilm_slice       7e9077c    sign-off     FAIL on two stale pending rows; setup -46.9 ps (SS), hold
                                                   -105.9 ps (FF), IR 1.12% and 1.03%, 19 lvs shorts; --record
   R9      ilm_expansion   7e9077c    finish       global route 0 overflow; 1 router violation after 20 passes
                                                   (67 in R6); hold buffers 11.27%, utilization 54.95%
   S11     ilm_expansion   7e9077c    sign-off     partial at the stop: setup -58.6 ps (7 endpoints), hold
                                                   -13.5 ps (FF), drop within 1.0%, 1 M4 short, 42 SE pins
                                                   over the slew limit
   R10     pilica_ilm      7e9077c    grt          global route on the routed views: 332 overflowed edges (389
                                                   in R7), 111 of the reported 151 east-west in the north strip
   ======  ==============  =========  ===========  ==============================================================

The closure trials (record, closure trials) set the slice floorplan, the
macro clocks and the expansion partition's scan ends. They ran on the new
outline from the RTL of commit 98a9061 with the working tree's flow
scripts.

.. table:: Closure trials

   ======  ==============  ===========  ==============================================================
   Run     Level           Stage        Result
   ======  ==============  ===========  ==============================================================
   SF1     ilm_slice       place        regions of several boxes: HPWL 186e6 against 58e6; stopped
   SF2     ilm_slice       place        regions of one box: GPL-0301 (253% left for the logic)
   SF3     ilm_slice       cts, grt     corridor across all columns: overflow 1,680 (20 iterations)
   SF4     ilm_slice       cts, grt     node A abutted, corridor over B and adjacency: overflow 108
                                        (20 iterations), 123 (40); taken
   SF5     ilm_slice       cts, grt     no corridor: overflow 5,153 (20 iterations)
   SF6     ilm_slice       cts, grt     channel 9.90 um, macro clocks two levels up: overflow 715;
                                        1,534 hold buffers, 8.31%, utilization 54.43%
   SF7     ilm_slice       cts, grt     SF6 with a corridor of 8.64 um: overflow 526; 1,315 hold
                                        buffers, 7.22%, utilization 53.65%
   SF8     ilm_slice       cts, grt     SF4 with macro clocks two levels up: overflow 69 (20
                                        iterations); 1,224 hold buffers, 6.76%, utilization 53.39%;
                                        taken
   SF9     ilm_slice       cts, grt     macro clocks one level up: overflow 161; 1,328, 7.28%
   SF11    ilm_slice       place        partial blockage at the corridor mouth: DPL-0033, the tap step
                                        cut rows round it; to be made after the tap cells
   SF10    ilm_slice       cts, grt     SF8 with a corridor of 12.0 um (review finding F1): overflow
                                        190; not taken
   EC1     ilm_expansion   route, eco   post-route ECO on R6: setup -35.8 to +0.0 ps (estimated), hold
                                        -30.2 ps left; its detailed route stopped after 56 minutes
                                        (1,747 violations at 90% of the first pass)
   SE1     ilm_expansion   cts, grt     scan pins west, chains as bands: 59 overflowed edges on one
                                        scan hop over a macro pair
   SE2     ilm_expansion   cts, grt     chains in halves, macro clocks two levels up: overflow 0;
                                        5,400 hold buffers, 8.92% (12.65% in R6), utilization 53.49%
   ======  ==============  ===========  ==============================================================

The second round of closure (record, closure second round) ran from the
rebuild's netlists with the flow scripts of the commits named.

.. table:: Closure, second round

   ======  ==============  =========  ===========  ==============================================================
   Run     Level           Commit     Stage        Result
   ======  ==============  =========  ===========  ==============================================================
   SF12    ilm_slice       753c5ef    cts, grt     lower node macros turned over: overflow 0 (216 in R8); clock
                                                   slack -23.4 ps after global route; hold buffers 7.47%
   SE3     ilm_expansion   60f094a    cts, grt     fixed balance target, pads ahead of the gates, scan runs of
                                                   32: hold buffers 4,486, 7.52% (9.94% in R9); stage-9 gate
                                                   enable +10.1 ps (-42.4); overflow 0
   EC2     ilm_expansion   working    eco          extraction in the ECO's session: 523,903 router violations at
                                                   40% of the first pass; stopped
   EC3     ilm_expansion   c228e37    eco          extraction in its own session: 1,021 violations after the
                                                   first pass (38 min); killed for memory in the second pass
   TP1     pilica_ilm      83c2786    grt          north pins over their columns, lanes 2 and 3 mirrored: 2
                                                   overflowed edges (151 in R10)
   TP2     pilica_ilm      e66bf22    cts          taps balanced: spread 10.9 ps (SS), 10.1 ps (FF), against 25.7
                                                   and 21.7; scan re-order: 3,465 hold buffers (4,292), 10.63%;
                                                   setup -159.4 ps (scan_en in the flow's constraints)
   TP3     pilica_ilm      working    cts          local trees with -balance_levels and 20 um clusters: 3,623
                                                   hold buffers, 11.21%; not taken
   TP4     pilica_ilm      2cfd12f    cts          descriptor stages into their strips: local tree spread 10.0
                                                   to 25.6 ps (42.6 to 83.0); 3,090 hold buffers, 9.27%
   R11     ilm_slice       c228e37    finish       overflow 0; 4 router violations after 20 passes; ECO set
                                                   aside (setup +5.3 to -62.3 ps); hold buffers 7.81%,
                                                   utilization 54.10%
   S12     ilm_slice       c228e37    sign-off     FAIL on a stale pending row and the record; setup -6.1 ps,
                                                   hold -12.6 ps (FF), VSS drop 1.15%, 77 slew pins, 4 router
                                                   violations, 1 lvs short; drc clean
   R13     ilm_slice       b87688a    grt          straps at 2.7 um: overflow 13, incremental route after
                                                   repair unfinished after 25 minutes; stopped
   R12     ilm_slice       231984c    finish       scan-input cells: overflow 0; 1 router violation; ECO
                                                   (commit 41e5fbf) set aside by its check (slew 8 to 10 pins,
                                                   hold -7.1 to +2.7 ps); hold buffers 8.09%, utilization 54.24%
   S13     ilm_slice       231984c    sign-off     FAIL on stale pending rows and the record; setup -41.0 ps,
                                                   hold -7.1 ps (FF), VSS drop 1.05%, 8 slew pins, 1 router
                                                   violation, lvs and drc clean
   SE3     ilm_expansion   60f094a    finish       routed: setup -3.2 ps, hold -25.9 ps (flow's extraction);
                                                   ECO stopped on DRT-1231, then retried; unfinished
   ======  ==============  =========  ===========  ==============================================================

The third round (record, closure third round) ran from fresh synthesis
at the commits named.

.. table:: Closure, third round

   ======  ==============  =========  ===========  ==============================================================
   Run     Level           Commit     Stage        Result
   ======  ==============  =========  ===========  ==============================================================
   CT1     ilm_slice       f9f4ba4    cts, grt     inner tree buffers over their loads, on R12's placement: setup
                                                   after repair at global route -4.8 ps (R12 -21.9), hold -16.6
                                                   ps (-7.4); s6 branch spread 18.1 ps (29.9); overflow 0
   R14     ilm_slice       e198989    grt, route   inner buffers moved, strip straps: 19 overflowed edges at the
                                                   corridor mouth; setup -4.1 ps, hold -19.3 ps after repair at
                                                   global route; detailed route stopped at 42 violations
   R15     ilm_slice       c9419f1    finish       clean run: 2 router violations; ECO set aside (setup -11.5 to
                                                   -54.0 ps); hold buffers 8.83%, utilization 54.84%
   EC4     ilm_slice       44c6e02    eco          on R15, hold repair keeping 20 ps of setup: 17 hold buffers;
                                                   setup -11.5 to +2.7 ps, hold -19.6 to -20.2 ps, 1 slew pin; set
                                                   aside by its check
   R16     ilm_expansion   c9419f1    finish       clean run: 4 router violations; ECO met setup (-33.3 to +3.7 ps)
                                                   and was set aside for hold 2.0 ps worse; hold buffers 8.78%,
                                                   utilization 53.42%
   S16     ilm_expansion   c9419f1    sign-off     FAIL on stale pending rows; setup -32.5 ps, hold -16.6 ps
                                                   (FF), no slew pin, 4 router markers at the binding macros, IR
                                                   0.51% and 0.54%; drc and lvs clean; 23 checks pass
   R17     pilica_ilm      c9419f1    grt          clean run's top: 2,984 overflowed edges in the south strip and
                                                   at the channels' feet (TP1: 2); setup -166.9 ps, hold -16.3 ps;
                                                   first router pass 21,781 violations; stopped
   EC5     ilm_slice       bee32c3    eco          on R15, design rules repaired after the timing repairs: same
                                                   23 cells changed as EC4; stopped before its route
   EC6     ilm_slice       d1a790f    eco          on R15, design rules at the flow's 20% margin: setup -11.5 to
                                                   +2.8 ps, hold -19.6 to -20.1 ps, 2 slew pins on one rerouted
                                                   net; set aside by its check
   TP5     pilica_ilm      8358d38    cts, grt     descriptor stages as placed (ILM_NO_STATIONS): 143 overflowed
                                                   edges (R17: 2,984); 678 hold buffers at the tree (454); setup
                                                   -212.7 ps, hold -72.9 ps at global route
   S15     ilm_slice       c9419f1    sign-off     FAIL on stale pending rows; setup -23.3 ps, hold -4.2 ps (FF),
                                                   no slew pin, 2 router shorts, port skew 46.8 ps, VDD 1.23%,
                                                   VSS 1.29%; drc and lvs clean; recorded
   ======  ==============  =========  ===========  ==============================================================

The fourth round (record, closure fourth round) ran the top's trials from
run R17's floorplan and the partitions' routed views of R15 and R16, and
the ECO trial on R15's routed database.

.. table:: Closure, fourth round

   ======  ==============  =========  ===========  ==============================================================
   Run     Level           Commit     Stage        Result
   ======  ==============  =========  ===========  ==============================================================
   TP6     pilica_ilm      275375d    cts, grt     stations drawn into their pins' span: 7,734 overflowed edges
                                                   at the window ends and the channels' feet; 510 hold buffers
   TP7     pilica_ilm      c620a5f    cts, grt     stage 3 in 70 um of the west channel: 12,111 overflowed edges
                                                   after five router rounds, east-west on M6; stopped
   TP9     pilica_ilm      964a76a    cts, grt     stage 3 over the west channel's height: 12,668 after five
                                                   rounds; 353 hold buffers, centre-west arrivals within 25.4 ps;
                                                   stopped
   EC7     ilm_slice       c8169bd    eco          on R15, second round for slew pins: setup -11.5 to +2.8 ps,
                                                   hold -19.6 to -20.1 ps, no slew pin; kept; not finished
   R18     ilm_slice       c8169bd    route, eco   strap pair at 51.9 um: global route as R14; 14 router
                                                   violations between the macros' east edge and the pair (R15:
                                                   2); setup -0.12 ps, hold -18.95 ps before the ECO; lost with
                                                   the machine during the ECO
   RT1     pilica_ilm      0b2eb85    grt, route   TP5's tree database, repair at global route: 143 overflowed
                                                   edges; setup -136.5 ps (scan_en), hold -43.88 ps; first router
                                                   pass 17,542 violations (R17: 21,781); lost with the machine
                                                   in the second pass
   R19     ilm_slice       598a76e    finish       pair at 53.436 um, fresh worktree: no overflow, no router
                                                   violation; ECO set aside (setup -27.8 to -112.4 ps, its route
                                                   left 133 violations); utilization 53.47%
   S17     ilm_slice       598a76e    sign-off     FAIL on pending rows that pass now and slew (2 pins 0.2 ps
                                                   over at FF); setup -27.8 ps, hold -19.9 ps (FF); IR 0.44%
                                                   and 0.48%; port skew 9.6 ps; drc and lvs clean; recorded
   RT2     pilica_ilm      598a76e    cts, grt     on R19's and R20's tree views: the tree builder moved the
                                                   south descriptor gate 76 um from its tap, hold -255.7 ps at
                                                   global route; 318 overflow units in 21 routing cells;
                                                   stopped in repair
   R20     ilm_expansion   598a76e    finish       first with the inner buffers moved (73 of 85, up to 72 um):
                                                   no overflow; 5 router violations; ECO kept (61 slew pins to
                                                   0, setup -55.1 to -56.4 ps); hold buffers 9.72%
   S18     ilm_expansion   598a76e    sign-off     FAIL: routing and lvs (3 shorts at the lane 3 binding
                                                   macro), clocks (port skew 51.0 ps, clock-pin slew 64.2 ps);
                                                   setup -10.7 ps, hold -59.3 ps (FF); IR 0.43% and 0.59%;
                                                   drc clean; recorded
   RT3     pilica_ilm      9d5b6bb    cts, grt     RT2's placement, gates held at their sites: the south
                                                   descriptor tree's root legalized 76 um from its gate; 481
                                                   overflow units; setup -390.9 ps, hold -198.7 ps before
                                                   repair; stopped, not routed
   RT4     pilica_ilm      6a1ea66    cts, grt     gates copied by local tap (14 copies of 8 gates): 746 hold
                                                   buffers at the tree (RT3: 836); local spreads 14.1 to 58.9
                                                   ps (RT3: up to 75.3); 329 overflow units; setup -341.2 ps,
                                                   hold -169.7 ps before repair
   RT5     pilica_ilm      44286c2    cts, grt     local tree buffers onto their nets (297 moved): 409 hold
                                                   buffers at the tree; local spreads 6.6 to 46.8 ps; 286
                                                   overflow units; setup -441.7 ps (a scan hop's slew), hold
                                                   -136.2 ps before repair, -158.5 and -105.5 ps after it; not
                                                   routed
   R21     ilm_expansion   952f590    finish       inner buffers as built: no overflow (setup -0.2 ps, hold
                                                   -47.6 ps before repair); 4 router violations; ECO kept
                                                   (setup -57.7 to +2.2 ps); hold buffers 8.99%
   S19     ilm_expansion   952f590    sign-off     FAIL: slack (hold -16.7 ps at FF, 8 scan inputs; setup
                                                   +1.6 ps); open: routing (2 markers at the lane 1 binding
                                                   macro); clocks, lvs, drc, IR (0.51%, 0.54%) pass; recorded
   EC8     ilm_slice       ae6afc0    eco          on R19, the ECO's own delay cells for hold: 116 cells, route
                                                   clean, hold -7.4 to +4.0 ps; HB1xp67 as wire buffers took
                                                   setup -27.8 to -74.7 ps; set aside
   EC9     ilm_expansion   ae6afc0    eco          on R21, every hold cell held: 149 delay cells, hold -17.0 to
                                                   -4.0 ps, setup -57.7 to -46.1 ps, 4 router violations to 2;
                                                   kept; not signed off
   EC10    ilm_slice       e2bdb63    eco          on R19, delay cells for hold alone: 116 delay cells, 160
                                                   cells and 316 nets rerouted, no violation; setup -27.8 to
                                                   -25.2 ps, hold -7.4 to +4.0 ps, slew pins 2 to 0; kept
   S20     ilm_slice       e2bdb63    sign-off     EC10: setup -3.7 ps (2 header endpoints); hold +4.0 ps at FF,
                                                   slew, drc, lvs, IR (0.44%, 0.48%), clocks pass; 25 pass;
                                                   not recorded
   EC12    ilm_slice       3695031    eco          on R19, hold cells held under 30 ps of hold slack only: 421
                                                   cells changed, over the limit; database left as EC10's
   RT6     pilica_ilm      681151d    cts, grt     RT5's placement on routed views (R19, R21), a driver for
                                                   every H-tree branch: taps 8.3 ps apart at the tree stage,
                                                   64.2 ps at global route (branches detoured up to 4.2
                                                   times); 2,464 hold buffers at the tree; 231 overflow units;
                                                   setup -176.5 ps, hold -86.8 ps before repair, -137.9 and
                                                   -9.2 ps after it
   EC11    ilm_expansion   c5ef379    eco          on R21, hold cells held under 30 ps of hold slack (475 of
                                                   5,313): 150 delay cells, 166 cells and 334 nets rerouted;
                                                   setup -57.7 to +2.5 ps, hold -17.0 to -4.0 ps, router
                                                   violations 4 to 0; kept
   S21     ilm_expansion   c5ef379    sign-off     EC11: hold -3.6 ps at FF (1 scan input); setup +2.0 ps;
                                                   routing, drc, lvs, clocks, IR (0.51%, 0.54%) pass; 26
                                                   pass; not recorded
   S24     ilm_slice       b4b7437    sign-off     EC10 again with ``--record``: SIGNOFF OPEN, 26 pass; setup
                                                   -3.7 ps (2 header endpoints, pending); recorded
   EC13    ilm_expansion   1b2b312    eco          on R21, hold cells from a BUFx2: 152 delay cells; setup -57.7
                                                   to -2.7 ps, hold -17.0 to +3.3 ps, no router violation; kept;
                                                   hold buffers 8.94%, utilization 53.53%
   S23     ilm_expansion   1b2b312    sign-off     EC13: hold met; setup -2.8 ps (2 scan inputs behind the
                                                   ECO's BUFx2); stopped after slack, routing, lvs and IR
   S25     ilm_expansion   55d4a41    sign-off     EC13 again with ``--record``: SIGNOFF OPEN, 26 pass; setup
                                                   -2.8 ps (2 scan inputs, pending); hold +3.3 ps; recorded
   RT7     pilica_ilm      e3ef765    grt          RT6's tree, taps balanced again on the routed wires: spread
                                                   12.9 ps at SS, 39.0 ps at FF (RT6: 64.2, 63.4); setup
                                                   -138.1 ps, hold -5.7 ps after repair; not routed
   RT6     pilica_ilm      681151d    route, gds   the first detailed route on the new outline, six threads:
                                                   18,917 violations after the first pass, 17 after the
                                                   twentieth (5 shorts, north strip), 3 h 6 min; no ECO;
                                                   routed taps 70.4 ps apart at SS, 57.8 ps at FF; hold
                                                   buffers 10.75% (block 8.47%)
   S26     pilica_ilm      3695031    checks       RT6 with the partitions' views of EC10 and EC13, ``--only``
                                                   ten checks: setup -141.0 ps, hold -30.2 ps (FF), port skew
                                                   97.6 ps, 420 slew pins, drop 1.93% (VDD) and 1.12% (VSS);
                                                   placement, grid, parasitics, power pass; not a sign-off
   S27     pilica_ilm      3695031    checks       lvs on RT6's GDS merged with EC10's and EC13's layouts:
                                                   no open; 8 shorts (the router's 5, two top wires into a
                                                   partition's inside, one more); 6 of 7 items pass
   FT4     all levels      3695031    flat timing  RT6 with EC10 and EC13, func mode: setup -143.4 ps (SS),
                                                   +73.5 ps (FF); hold -31.9 and -30.2 ps; skew 169.1 ps,
                                                   insertion 712.2 ps (SS); 7 drivers without parasitics
   EC14    ilm_slice       77e0314    eco          threshold swaps on EC10, on S24's extraction one corner and
                                                   mode a session: 6 HB4xp67 from RVT to LVT, setup -3.7 to
                                                   +2.1 ps at SS, hold unchanged (+4.0 ps at FF); no reroute
   S28     ilm_slice       864c61e    sign-off     EC14 with ``--record``: SIGNOFF PASS, 27 pass; setup +2.1
                                                   ps, hold +4.0 ps, drop 0.44% / 0.48%, 577 s at four threads
   EC15    ilm_expansion   77e0314    eco          threshold swaps on EC13, on S25's extraction: 2 scan-port
                                                   HB4xp67 from RVT to LVT, setup -2.8 to +2.4 ps, hold +3.3
                                                   to +2.2 ps at FF; no reroute
   S29     ilm_expansion   864c61e    sign-off     EC15 with ``--record``: SIGNOFF PASS, 27 pass; setup +2.4
                                                   ps, hold +2.2 ps, drop 0.51% / 0.54%
   S30     pilica_ilm      9b38197    checks       RT6, ``--only power,ir``, with the views of S28 and S29: the
                                                   partitions counted (268.2 mW in all), drop 6.78% / 6.13% at
                                                   the expansion partition's centre ('tool:' row);
                                                   ``top_ir.py`` on its powers: 1.69% / 2.08% (miss)
   FT5     all levels      7bd9882    flat timing  RT6 with EC14 and EC15: func setup -143.4 ps (SS), hold
                                                   -31.9 ps (SS) and -30.2 ps (FF); shift hold -39.3 and -30.2
                                                   ps (SE pins held, not scan_en); skew 169.1 ps, insertion
                                                   712.2 ps; 7 drivers without parasitics (dead scan buffers)
   HF1     all levels      46aad2b    handoff      ``make handoff`` on RT6, EC14 and EC15: 34 files and the
                                                   manifest in 9 min at two threads; the top's GDS holds the
                                                   partitions' layouts of EC10 and EC13 (RT6 was merged then)
   GT1     pilica_ilm      trial      grt          RT6's tree database, plain global route at four threads:
                                                   RT6 reproduced (overflow 231), H-tree 1,966 um for 1,280
                                                   um of HPWL, taps 67.1 / 59.1 ps apart (SS / FF)
   GT2     pilica_ilm      trial      grt          the same, H-tree routed alone first with its tracks held:
                                                   H-tree 1,467 um, every branch within 1.10 times its HPWL;
                                                   overflow 221; taps 18.6 / 6.7 ps apart
   RT8     pilica_ilm      e84adea    cts, grt     RT6's placement on the views of EC14 and EC15, the clock's
                                                   upper levels routed first (351 nets): overflow 17, final
                                                   11; taps 7.0 / 9.1 ps apart after balancing; local trees'
                                                   skew at most 32.4 ps; setup -139.5 ps (partitions'
                                                   scan_en, flow only; outputs -121.5 ps), hold -1.2 ps
   RT9     pilica_ilm      13b5e20    grt          RT8's tree, the repair run again after the final route: 112
                                                   slew pins mended (184 buffers), 52 hold buffers; setup -92.1
                                                   ps (TNS -5,483 ps; RT8 -10,204), hold +4.7 (SS) and +0.1
                                                   ps (FF); taps 7.0 / 9.1 ps apart
   RT8     pilica_ilm      e84adea    route        detailed route at twelve threads (niced from 08:38):
                                                   14,818 violations after the first pass, 12 after the
                                                   twentieth (5 end-of-line, 5 metal spacing, 1 short to VDD
                                                   on M4 at (34.2, 254.9) in the north strip), 1 h 39 min
   S31     pilica_ilm      dc3bf02    checks       RT8 finished without ECO, ``--only`` layout, timing and
                                                   levels: setup -98.9 ps (173 endpoints), outputs -194.5 ps,
                                                   hold -13.1 ps (FF), port skew 32.4 ps (passes), 245 slew
                                                   pins, 12 router violations, 5 LVS shorts; levels passes;
                                                   macros fails (LEFs of EC14/EC15 against RT6's placement)
   RT9     pilica_ilm      13b5e20    route        detailed route at twelve threads, beside RT8's until 09:16:
                                                   17,866 violations after the first pass, 2 after the
                                                   twentieth (metal spacing on M3 to VDD and VSS in the north
                                                   strip, no short), 1 h 59 min; 655,686 um, 322,814 vias
   S32     pilica_ilm      bdca4ae    checks       RT9 finished without ECO, as S31: setup -96.3 ps (170
                                                   endpoints), outputs -54.4 ps, hold -9.9 ps (FF), port skew
                                                   30.9 ps, 151 slew pins, 2 router violations, no router
                                                   short, 3 LVS shorts; 10 checks pass
   ======  ==============  =========  ===========  ==============================================================

2 Function runs
===============

The function runs of the sign-off command are listed below.

.. table:: Function runs

   =======  ==============  =========  ===============================  =====================================================
   Run      Level           Commit     Checks                           Result
   =======  ==============  =========  ===============================  =====================================================
   F1       pilica_ilm      0656ac5    bench                            11 of 11 runs pass; headers_per_cycle 4, latency 16
   F2       pilica_ilm      0656ac5    mutants                          fail: 25 of 30 (all), see mutants record
   F3       all three       e34a406    mutants                          top pass; ilm_expansion 23 of 30
   F4       all three       82388ae    bench, mutants                   pass; 12 runs; mutants 30, 29 and 27 of 30
   V1       all three       1946cb0    coverage, bench, mutants         pass; coverage 100% lines and branches; mutants 30, 29
                                                                         and 27 of 30; four-state and scan shift pass
   V2       all three       83241bd    four-state, scan shift           pass; all 34 chains shift through the routed netlists
   F5       all three       f0704e7    mutants                          pass; 30 of 30 at every level (the expansion partition
                                                                         by its own bench for one of them; 29 of 30 by the
                                                                         top's bench alone)
   F6       pilica_ilm      69958d2    lock, design, bench, coverage,   pass; the north station's copy register; 30 of 30
                                        mutants
   =======  ==============  =========  ===============================  =====================================================

3 Records
=========

The runs that decided something have their own records:

- binding_labels: the count of binding labels (three) from the first
  synthesis at 3, 4 and 5.
- mutants: the first mutation runs and the sweep case that answered them.
- placement: the first placements of every level, the scan-enable budget
  of the flow and the descriptor outputs of the top.
- checks: the project's own scripts, each seen to fail on a damaged
  database.
- clock_and_route: the first partition trees and routes, which set the
  clock hooks, the slice corridor and the expansion result pins.
- first_pass: the slice and the top to GDS, the tree-stage views for the
  top and the top's global route settings.
- targets: the hold-buffer, flat timing, tap and IR share scripts.
- clean_rebuild: ``make signoff`` from a clean checkout, the top's run S9
  and the checks and hand-off views of the rebuilt levels.
- second_pass_trials: the top's drop and its stand-in script, the slice
  macro orientation, the slice's hold buffers and the expansion tree's
  gate clusters.
- closure_rebuild: make signoff with the closure floorplan, the slice to
  sign-off and the expansion partition to detailed routing.
- closure_trials: the slice floorplan from its data flow, the macro clocks
  and the expansion partition's scan ends.
- verification: coverage, the four-state simulation and the scan shift
  simulation.
- closure_round2: the turned node macros, the branch balance, the
  post-route ECO, the top's north pins and taps, and the slice to
  sign-off.
- closure_round3: the inner tree buffers, the strip's straps and the
  clean sign-off run.
- closure_round4: the descriptor station trials, the ECO's second round,
  the slice with the strip's strap pair and the top's detailed route.
- closure_round5: the post-route ECO rebuilt (threshold swaps, its own
  hold cells), the partitions' sign-off on it, the H-tree's branch drivers
  and its taps balanced at global route, and the top's first detailed
  route on the new outline.
- closure_round6: the threshold swaps on sign-off's own timing, which
  signed off both partitions, and the top's H-tree routed ahead of the
  other nets.
