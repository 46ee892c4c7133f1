.. ===========================================================================
.. closure_round5.rst : post-route ECO rebuilt, H-tree branches, top route
.. ===========================================================================

=====================
Closure, fifth round
=====================

The runs below followed the fourth round (record, closure fourth round).
The machine kept the build folders of runs R19 (slice), R21 (expansion
partition) and RT5 (top, to global route), so the partitions' ECO stage was
run again on their routed databases, in their worktrees, at four threads,
and the top's trials started from RT5's placement. Every figure names its
run; runs are listed in ``runs/index.rst``.

1 Post-route ECO rebuilt (runs EC8 to EC12, sign-off S20)
=========================================================

The ECO of run R19 (slice) met setup with threshold swaps but was set aside
(record, closure fourth round, section 5). Reading its log and database
gave three causes, each fixed in ``flow/scripts/eco_route.tcl``:

- ``repair_design`` at the flow's 20% slew margin resized 203 cells to other
  footprints. Each lost its wires, and the reroute of 559 nets stopped on a
  pin without access and left 133 violations. Design rules and setup are
  now repaired by threshold swaps of the same footprint first, which keep
  every wire (commit e717459).
- The resizer's hold repair worked on wire-load estimates once the
  parasitics came from SPEF (EST-0027): it saw -33.0 ps where the
  extraction gave -7.4 ps, and its 60 buffers mended nothing. Hold now gets
  delay cells of the ECO's own, one endpoint at a time ahead of the
  failing pin, on the extracted parasitics, where the endpoint's setup
  slack keeps 10 ps over the cell's slow-corner delay (commit e717459).
- Paths from input ports read 12.4 ps better in the flow than in sign-off
  at FF: a port's budget counts from the register nearest the mean clock,
  and the flow's extraction chose ``read_slot[1]`` (216.0 ps at FF) where
  sign-off chose ``s3_stack[12]`` (203.6 ps). Those endpoints take a 13 ps
  larger hold margin in the ECO (17 ps in all).

The trials of the new stage found three more faults:

.. table:: ECO trials on the routed partitions

   ======  =============  ==============================  =====================================
   Run     Level, base    Change                          Result (flow's extraction)
   ======  =============  ==============================  =====================================
   EC8     slice, R19     as above, the flow's hold       first try (commit e717459): the setup
                          cells free; second try with     swaps took the scan input's HB4xp67
                          them held (commit ae6afc0)      to a BUFx4 of its footprint (hold
                                                          -7.4 to -33.0 ps), the hold step
                                                          reached its 200 cells and stopped on
                                                          a fault of its own script; second
                                                          try: 116 delay cells, route clean,
                                                          hold -7.4 to +4.0 ps, but setup
                                                          -27.8 to -74.7 ps, set aside
   EC9     exp., R21      every hold cell held            149 delay cells, route 4 to 2
                          (5,313; commit ae6afc0)         violations in 55 min, hold -17.0 to
                                                          -4.0 ps, setup -57.7 to -46.1 ps on
                                                          lkp1_stack[191] behind a held hold
                                                          cell of 210 ps; kept, not signed off
   EC10    slice, R19     delay cells free for hold       116 delay cells, 160 cells and 316
                          alone (commit e2bdb63)          nets routed again, no violation;
                                                          setup -27.8 to -25.2 ps, hold -7.4 to
                                                          +4.0 ps, slew pins 2 to 0; kept
   EC12    slice, R19     hold cells held only under      716 of 1,210 hold cells free; the
                          30 ps of hold slack             swaps broke hold again, the hold step
                          (commit 3695031)                reached its 200 cells and 421 cells
                                                          changed, over the limit of 400: the
                                                          stage left the database as it was
   ======  =============  ==============================  =====================================

EC8's second try lost setup on a path from ``s6_node_a[8]`` through two
HB1xp67 cells that ``repair_design`` had put in as wire buffers (378 ps of
slew once rerouted): the delay cells are now free for the hold step alone,
in the ECO and in the top's global-route repair (commit e2bdb63). EC9 held
every hold cell of the flow, also the one on the expansion partition's worst
setup path, whose hold slack was ample; hold cells are now held only where
their hold slack is under 30 ps (commit c5ef379). On the slice that freed
too many (EC12), so the slice keeps EC10, which EC12 left in place.

Sign-off S20 (EC10, commit e2bdb63, four threads, without ``--record``):

.. table:: Slice, runs S17 and S20

   ====================  ======================================  ======================================
   Item                  S17 (R19, commit 598a76e)               S20 (EC10 on R19, commit e2bdb63)
   ====================  ======================================  ======================================
   setup, func SS        -27.8 ps, 38 endpoints                  -3.7 ps, 2 endpoints, hdr_handle[19]
                                                                 to s2_handle[19]
   hold                  -19.9 ps at FF (34 endpoints)           +4.0 ps at FF, +10.5 ps at TT, +18.5
                                                                 ps at SS
   slew                  2 pins at 320.2 ps at FF                none (worst 288.5 ps at SS)
   router violations     none                                    none
   IR drop               VDD 0.44%, VSS 0.48%                    VDD 0.44%, VSS 0.48%
   port skew, SS         9.6 ps                                  9.1 ps
   clock skew            67.8 ps                                 68.1 ps
   drc, lvs              clean                                   clean
   power, TT workload    not recorded here                       42.63 mW
   checks passed         22                                      25; fail: slack (setup), and the
                                                                 pending rows of hold and slew, which
                                                                 no longer fail, and the record
   ====================  ======================================  ======================================

The slice's hold and slew rows are removed from ``signoff/pending``; its
setup row names S20. The two endpoints are header inputs whose paths hold
the flow's hold cells, where the budgets' window at stage 2 is narrow at
this tree latency (record, closure third round, section 2).

2 Top: a driver for every H-tree branch (trial RT6)
===================================================

In trial RT5 the H-tree's bar buffers each drove three branches of 62 to
83 um on one net. The tree stage's estimate put the taps within 12.0 ps of
each other at SS, but on the global route's wires they spread over 57.1
ps: the route of ``htree_west``'s net reached ``htree_north_west`` 110 ps
after its driver and that of ``htree_east`` reached ``htree_south_east``
after 46 ps. The local trees behind the late taps clocked the north
station's lane registers up to 105 ps after the register that the input
budgets count from, and hold at the header and descriptor inputs missed by
up to 136.2 ps before repair and 105.5 ps after it, where the repair could
not add delay without breaking setup (record, closure fourth round,
section 7).

Each station of the H-tree now has a driver of its own at its parent
(``htree_branch_*``), so that every branch is one wire from one driver to
one load (commit ae6afc0). RT6 (six threads) built the tree at commit
cb242fe
from RT5's placement on the partitions' routed views (slice R19, expansion
partition R21), where RT5 had read their tree-stage views, and ran the
global route with its repair at commit 681151d.

.. table:: Top at the tree stage and global route, RT5 and RT6

   ===============================  ===========================  ===========================
   Item                             RT5 (tree-stage views)       RT6 (routed views, branch
                                                                 drivers)
   ===============================  ===========================  ===========================
   tap spread, tree stage, SS / FF  12.0 / 11.9 ps               8.3 / 15.6 ps
   hold buffers at the tree stage   409                          2,464
   tap spread, global route, SS     57.1 ps                      64.2 ps
   overflow, global route           286 units                    231 units
   before repair, setup / hold      -441.7 / -136.2 ps           -176.5 / -86.8 ps
   after repair, setup / hold       -158.5 / -105.5 ps           -137.9 / -9.2 ps
   ===============================  ===========================  ===========================

Setup improved by 265 ps before repair and hold by 96 ps after it, but the
taps still spread on the routed wires. The global route's guides show why:
with the clock nets held to M6 and M7, the router took the branch to the
north-west station 259 um (M6 110, M7 149) for a distance of 62 um, the
branch to the centre-west station 277 um for 83 um, and the trunk to the
east bar 216 um for 150 um, round the congestion of the channels, while
the branch to the south-west station ran straight (63 um). The 2,464 hold
buffers of the tree stage are the partitions' routed views at work: at FF
the tap spread is 15.6 ps and the stage-1 descriptor registers, behind the
deepest local tree, are clocked 60 ps after the reference register, so
every descriptor input needed delay. After the repair at global route,
hold missed at 37 endpoints (33 of them descriptor inputs at FF) and setup
at 278, 225 of them the north station's lane registers behind the header
inputs' hold cells (hdr0_stack[252]: two HB4xp67 of 148 and 191 ps at SS
ahead of the logic).

3 Expansion partition (runs EC11, S21, EC13)
============================================

EC11 ran the ECO of commit c5ef379 on R21's routed database: 475 of the
flow's 5,313 hold cells held (hold slack under 30 ps), 11 threshold swaps
and 6 design-rule buffers, 150 delay cells for hold, 166 cells and 334 nets
routed again with the 4 nets of the router's violations, in 51 minutes.
On the flow's extraction setup went from -57.7 to +2.5 ps, hold from -17.0
to -4.0 ps and the router's violations from 4 to none; the stage kept it.
Sign-off S21 (four threads, without ``--record``) passed 26 checks,
routing, drc and lvs among them (the markers at the lane 1 binding macro's
pin edge are gone):

.. table:: Expansion partition, runs S19 and S21

   ====================  ======================================  ======================================
   Item                  S19 (R21, commit 952f590)               S21 (EC11 on R21, commit c5ef379)
   ====================  ======================================  ======================================
   setup, func SS        +1.6 ps                                 +2.0 ps
   hold                  -16.7 ps at FF (8 endpoints), -0.3 ps   -3.6 ps at FF (1 endpoint), scan_in[0]
                         at TT                                   to u_lane1.s11_handle[25] SI
   router violations     2 markers at the lane 1 binding macro   none
   IR drop               VDD 0.51%, VSS 0.54%                    VDD 0.51%, VSS 0.54%
   port skew, SS         32.1 ps                                 32.0 ps
   clock-pin slew, TT    56.9 ps (limit 60)                      56.9 ps
   clock skew            60.2 ps                                 60.3 ps
   power, TT workload    not recorded here                       66.07 mW
   checks passed         25                                      26; fail: routing (its pending row,
                                                                 which no longer fails); open: slack
   ====================  ======================================  ======================================

The one endpoint left had 30.2 ps of setup slack, too little for an
HB1xp67 (about 30 ps at SS) and the ECO's 10 ps reserve (FLW-0969). The
expansion partition's hold cells now start from a BUFx2
(``ILM_ECO_HOLD_LADDER``, commit 1b2b312), which EC13 tries.

4 Top: taps balanced again at global route (trial RT7)
======================================================

RT7 started from RT6's tree database and ran the global route of commit
e3ef765 (four threads): after the first route, each tap's arrival on the
routed wires less its arrival on the placement estimate is taken as an
offset, the taps are balanced with feed buffers on the estimate plus the
offsets, as at the tree stage, and the new nets are routed incrementally
(``ILM_GRT_CLOCK_BALANCE``). Two tries failed on the step itself: the
first feed buffer stopped the placer's legalization on SIGFPE, since the
global-route session had not yet placed anything (commit 3695031 places
first), and balancing on the routed wires directly set off an incremental
global route for every feed buffer, the first of which had not ended after
20 minutes (commit e3ef765 balances on the estimate plus the offsets).

.. table:: Top taps at global route, RT6 and RT7

   ===============================  ===========================  ===========================
   Item                             RT6                          RT7 (balanced again)
   ===============================  ===========================  ===========================
   tap spread, SS / FF              64.2 / 63.4 ps               12.9 / 39.0 ps
   taps, earliest and latest, SS    207.1, 271.3 ps              269.4, 282.3 ps
   after repair, setup / hold       -137.9 / -9.2 ps             -138.1 / -5.7 ps
   ===============================  ===========================  ===========================

The balance brought the taps together at SS, where it measures, but left
39.0 ps at FF: the late taps are late by wire, whose delay changes little
between the corners, and the early ones were padded by buffers, whose delay
at FF is about 60% of that at SS. Every tap now arrives at 269 to 282 ps,
so that insertion to the registers reaches about 650 ps at SS against the
limit of 595 ps. Setup after the repair is unchanged: its worst paths are
the header inputs' hold cells that the tree stage put in on the estimated
clock (section 2). The cause left is the router's detour of the H-tree
branches round the channels' congestion; keeping the trunks on their
straight tracks (a route of the H-tree before the signal nets, or
blockages that keep their tracks free) is the next step, and RT7 was not
routed in detail.

EC13 (commit 1b2b312) ran the same ECO with the BUFx2 first on the ladder:
152 delay cells, 168 cells and 338 nets routed again in 61 minutes, setup
-57.7 to -2.7 ps and hold -17.0 to +3.3 ps on the flow's extraction, no
router violation; kept. Hold buffers are 8.94% of the cell area,
utilization 53.53% and SLVT 4.8%. Sign-off S23 (five threads, without
``--record``, stopped after its slack, routing, lvs and IR checks to free
the cores) met hold at every corner and passed routing (no violation), lvs and
the drop as S21, but missed setup by 2.8 ps at SS on 2
endpoints, ``scan_in[9]`` to ``u_lane2.s10_stack[14]`` SI, behind the
BUFx2 that the ECO put in for a hold slack of +4.3 ps where the flow read
39.9 ps of setup slack. A scan input's window in the func mode (the
crossing budget of 0.6 of the period and -33 ps) is narrower there than
the flow's port offset of about 12 ps plus a delay cell's step, so the
partition trades its last hold miss for a setup miss of the same size.
Sign-off S25 (EC13 again, ``--record``) renews the partition's rows of
``runs/signoff.csv``: SIGNOFF OPEN, 26 checks pass, drc, lvs, routing,
clocks (port skew 32.1 ps, clock-pin slew 56.8 ps at TT) and the drop
(0.51%, 0.54%) among them; setup -2.8 ps at SS is the one open item
(pending); hold +3.3 ps at FF; 66.09 mW on the workload at TT.

.. figure:: ../doc/pictures/ilm_expansion_routed_ec13.png

   Routed expansion partition, EC13 on run R21 (commit 1b2b312)

.. figure:: ../doc/pictures/ilm_slice_routed_ec10.png

   Routed slice, EC10 on run R19 (commit e2bdb63)

5 Top: the first detailed route on the new outline (run RT6)
============================================================

RT6's global-route database (section 2) went on to the detailed router at
six threads (ORFS ``do-5_2_route``, twenty passes), the first detailed
route of the top on the new outline. The violations after each pass were
18,917, 5,820, 4,239, 1,422, 920, 756, 686, 640, 570, 452, 276, 101, 95,
70, 64, 44, 40, 24, 20 and 17 (RT1 on the third round's floorplan: 17,542 after the
first pass; the first pass of the project: 2,847 after three passes), in
3 hours 6 minutes and up to 22 GB. The 17 left (6 end-of-line keep-outs,
5 shorts, 4 metal spacings and 2 end-of-line spacings on M2 to M4) lie in
the north strip at x 28.9 to 39.7 um and 169.3 to 185.1 um, the columns
where the global route's overflow stood. The post-route ECO was not run on it in
this round; the fill, the final report, the GDS and the final ECO stage
followed the route directly.

The fill, the final report, the GDS, the final ECO stage and the tap
report on the routed top (``make tap-report``) followed. The partitions'
latest routed views (slice EC10, expansion partition EC13) then replaced
R19's and R21's beside the top, its GDS was merged again with their
layouts, and the sign-off command ran the checks below on the routed top
(run S26, commit 681151d's database with the checkout at 3695031, ten
threads, ``--only placement,grid,routing,lvs,parasitics,slack,clocks,
electrical,ir,power``, so no sign-off; LVS in run S27 on the merged GDS).

.. table:: Top, routed (RT6, sign-off checks S26)

   ==========================  ==================================================
   Item                        Figure
   ==========================  ==================================================
   router violations           17 (5 shorts), north strip (S9: 2,847)
   setup, func SS              -141.0 ps, 226 of 11,671 endpoints,
                               hdr0_stack[252] to u_north.lane0_stack[124]
                               (S9: -111.6 ps)
   output setup, func SS       -53.6 ps, 15 endpoints, lane 2 result stack
                               to res2_stack (S9: -173.9 ps)
   hold                        -12.0 ps at SS (1 endpoint), -30.2 ps at FF
                               (262 endpoints, descriptor stage 3 to stage
                               4) (S9: -28.0 and -43.5 ps)
   slew                        420 pins over 320 ps at SS, up to 694.8 ps
                               (S9: 595 pins, 721 ps)
   port skew                   97.6 ps at SS (limit 44.4 ps), 343 of 3,499
                               port registers (S9: 55.7 ps)
   clock-pin slew, TT          37.7 ps (limit 60 ps)
   static drop, sign-off       VDD 1.93%, VSS 1.12% (limit 1.5%; S5 on the
                               first pass: 19.5% and 17.2%)
   power, TT workload          31.58 mW (the top's own cells; the partitions
                               as their views state)
   tap spread, routed          70.4 ps at SS, 57.8 ps at FF (limit 20 ps);
                               insertion to the partitions' registers 575.7 to
                               643.0 ps at SS (limit 595 ps)
   hold buffers                top 10.75% (3,731 cells, limit 10%); whole
                               block 8.47% (104,890 standard cells and 28
                               SRAM macros)
   SLVT                        1.9%
   ==========================  ==================================================

The routed taps spread as on the global route (RT6: 64.2 ps): the north-west
and centre-west branches are the detoured ones. The hold misses at FF are
descriptor stage 3 to stage 4, whose registers hang on the south-west
tree, the one with 146.5 ps of spread inside it at SS. Setup is the header
inputs behind the tree stage's hold cells, as at global route. The drop is
read by the sign-off's analyzer on the new grid and 35 bumps for the first
time: VSS is within the top's 1.5% share and VDD 0.43 points over it, at a
tree buffer of the south-west tap; the 'tool:' row stands, since the
analyzer still draws each partition's current at its middle row.

.. figure:: ../doc/pictures/pilica_ilm_cells_rt6.png

   Routed top, run RT6: cells, partitions, channels and strips

.. figure:: ../doc/pictures/pilica_ilm_routed_rt6.png

   Routed top, run RT6: wires and the grid up to M9
LVS on the GDS merged with EC10's and EC13's layouts (run S27, four
threads, ``--only lvs``) passed 6 of its 7 items, no open net among 27,408
and every port labelled, and traced 8 shorts: the router's 5 in the north
strip, two top wires into a partition's inside (``res2_stack[119]`` into
``u_slice2``, ``desc_mid_data[203]`` into ``u_expansion``) and one more
(first pass, S9: 145).


6 Flat timing on the new outline (run FT4)
==========================================

The project's flat timing (``make flat-timing-slow flat-timing-fast``,
``scripts/flat_timing.tcl``) ran on RT6's routed top with the routed
netlists and extracted parasitics of the slice (EC10, four copies) and the
expansion partition (EC13), in the func mode; the shift mode was not run.

.. table:: Flat timing, func mode, runs FT3 and FT4

   ==========================  ===========================  ===========================
   Item                        FT3 (first pass, 4fae07d)    FT4 (RT6, EC10, EC13)
   ==========================  ===========================  ===========================
   setup, SS / FF              -300.0 / +2.0 ps             -143.4 ps (222 endpoints) /
                                                            +73.5 ps
   hold, SS / FF               -193.2 / -211.4 ps           -31.9 ps (5) / -30.2 ps (401)
   clock skew, SS / FF         282.7 / 264.8 ps             169.1 / 139.4 ps (limit 100)
   insertion, SS / FF          763.9 / 569.3 ps             712.2 / 470.1 ps (limit 595)
   ==========================  ===========================  ===========================

The check fails as it should on 7 drivers without parasitics (buffers
that the top's final stage added or renamed after the extraction, and one
in the expansion partition), besides the misses. Among the register
arrivals at SS the top's own registers spread from 565.7 to 712.2 ps, slice
0 (behind the detoured north-west branch) sits 64 ps later than the other
slices, and the expansion partition's registers lie between: the skew
across the hierarchy is the H-tree's detours and the top's south-west local
tree.

