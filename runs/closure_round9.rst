.. ===========================================================================
.. closure_round9.rst : the top's detoured routes, its hold drift, RT11d signed off in full
.. ===========================================================================

=======================
Closure, ninth round
=======================

The runs below followed the eighth round (record, closure eighth round).
The machine kept the build folders of R19 and R21 (partitions, signed off
in S28 and S29) and RT11d (the top at placement density 0.60, routed and
finished without the post-route ECO). Every figure names its run; runs
are listed in ``runs/index.rst``. The sign-off command was at version
1.6d.

1 The post-route ECO at the top's own port margin (EC19)
========================================================

The post-route ECO gives an endpoint fed from an input port 13 ps more
hold margin than the others, since in the slice the flow's figure of
those paths at FF had been 12.5 ps better than sign-off's (run R19
against S17). At the top the two agree: the ECO's extraction of RT11d
read -7.69 ps at FF where S36 read -7.58 ps, and on the port path
``desc_in_data[46]`` to ``u_north.u_desc_stage1.out_data[46]`` both read
-7.7 and -7.5 ps. EC19 ran RT11d's ECO again (ten threads) with the
top's port margin at 6 ps (``ILM_ECO_PORT_HOLD_MARGIN``, the flow's 4 ps
and 2 ps more):

.. code-block:: text

   [INFO FLW-1022] Routed taps after 22 swaps at slow: 215.6 to 223.2 ps, spread 7.6 ps
   [INFO FLW-1022] Routed taps after 22 swaps at fast: 129.4 to 148.1 ps, spread 18.7 ps
   [INFO RSZ-0034] Found 307 slew violations.
   [INFO RSZ-0039] Resized 64 instances.
   [INFO RSZ-0038] Inserted 203 buffers in 273 nets.
   [INFO FLW-0994] ECO hold round 1: 290 endpoints under 6.0 ps, 200 delay cells added or enlarged, 200 in all
   [INFO FLW-0994] ECO hold round 4: 92 endpoints under 6.0 ps, 0 delay cells added or enlarged, 200 in all
   [WARNING FLW-0953] 474 cells changed, more than 400: the routed database stays as it was

At 6 ps, 290 endpoints still want a delay cell (EC18 at 17 ps: 3,148),
so the hold step again filled its half of the stage's cells, and with
the 203 slew buffers and 64 resized cells the change again stood at 474
cells. The routed database stays; the margin is not taken into the
flow. Both halves of the change have their causes before detailed
routing: the slew buffers on routes that the global route detoured
(section 2), and the hold cells on a drift of up to 11.7 ps between the
global route's wires and the routed ones (section 3).

2 Detoured routes at the global route (RT12)
============================================

The 98 slew pins of S36 are led by ``res2_stack[52]`` (756.7 ps). Its
driver, the port buffer ``output3150`` (BUFx3), stands at (152.4, 87.2) um
in the east channel, beside the lane 2 result register that feeds it; the
port is at (172.5, 0) um on M5. RT11d's final global route guide takes
the net north on M7 to the row channel (y = 127 um), east on M4 to the
die's east edge, down the 0.3 um column between slice 3 and the die's
edge on M3 from y = 126 to 11 um, and west along the south strip on M2:
about 270 um for a net whose pins lie 110 um apart. Sign-off's extraction
reads 7.56 kOhm and 50.8 fF on it. The global route's repair did not
buffer it: the resizer sizes and places its buffers along a Steiner tree
of the pins, which here is 110 um long, and not along the route.

RT12 took RT11d's tree-stage database and ran the global route again
with the design rules repaired on the final routes up to three more
times (``ILM_GRT_FINAL_DRV_PASSES``, now in the flow and off by
default):

.. code-block:: text

   [INFO FLW-1002] Final routes, pass 1: 43 pins over the slew limit, 0 over the capacitance limit
   [INFO RSZ-0034] Found 56 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 56 nets.
   [INFO FLW-1002] Final routes, pass 3: 42 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-1003] Final routes after the passes: 42 pins over the slew limit, 0 over the capacitance limit
   worst slack max -40.62
   worst slack min 4.00

(The trial's messages carried the numbers 1002 and 1003, which the tap
report also uses; the flow's are 1030 and 1031.) The passes found the
misses and could not mend them. In RT12's final guide 93 nets run more
than 1.6 times their bounding box plus 20 um and over 120 um in all
(``res2_stack[59]``: 384 um for a 198 um box); 36 nets run more than
10 um along the east edge column (up to 127 um, the result outputs of
lanes 2 and 3 among them) and 18 along the west one (``scan_in[15]`` to
``scan_in[17]`` among them, beside the scan input of section 4 of the
eighth round). The wires of the east third are not short of tracks: the
horizontal cut at y = 40 um across x = 146 to 218 um is crossed by 343
signal wires on M7 (about 1,100 tracks there, 26 straps), 217 on M3 and
140 on M5 (RT11d's routed database).

3 Hold margin in the last repair (RT12b)
========================================

From RT11d's global route (worst hold +4.0 ps) to its routed wires (EC19
before the ECO: -7.69 ps) the worst hold fell by 11.7 ps. On the path of
section 1 at FF the capture register's gated tree in the north-east
(``u_north.u_desc_stage1``) is clocked 65.7 ps after the port budget's
reference register in the north-west (flow's extraction of RT11d, 403.3
against 337.6 ps): 26.1 ps of it at the H-tree's taps (the root's east
branch wire, 26.4 fF against the west's 16.3 fF, and the stage after it
take 52.4 ps against 25.1 ps), 22.0 ps between the taps and the two clock
gates, and 17.6 ps in the gated trees (72.1 against 54.5 ps from the
gate to the register). The ECO's tap swaps balance the taps at SS
(7.6 ps) and leave 18.7 ps at FF, since the wire delays do not scale
with the corner as the cells' do.

RT12b ran as RT12 with 12 ps of hold margin in the last repair and delay
cells on the endpoints that the stock repair leaves
(``ILM_GRT_FINAL_HOLD_MARGIN``, off by default; the delay cells by the
ECO's own procedure, now in ``flow/scripts/eco_hold.tcl``):

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 12 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 782 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0994] ECO hold round 1: 20 endpoints under 12.0 ps, 13 delay cells added or enlarged, 13 in all
   [INFO FLW-1004] Global route: 13 delay cells on endpoints under 12 ps of hold
   worst slack max -47.37
   worst slack min 2.61

The stock repair stopped at ``u_north.lane0_stack[156]`` (setup-critical)
and kept 2 of the buffers it had tried. The delay-cell step then found
20 endpoints under 12 ps, where the stock repair had counted 782; the
two counts were not reconciled in this round. The worst hold came out
lower than RT12's, and RT12b was not routed.

4 The analyzer's partition currents again (S38)
===============================================

S38 ran ``--only ir`` on RT11d (222 s), as the pending row's 'tool:'
reason asks to try again at each version:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 222 s
           fail drop/VDD: 6.7851 % (at most 1.5), 47.5 mV at u_expansion (109.434, 130.402)
           fail drop/VSS: 6.1289 % (at most 1.5), 42.9 mV at u_expansion (109.242, 130.388)

The analyzer still draws each partition's current at one point in its
middle (S33 on RT9 read the same figures); the row stands, and
``scripts/top_ir.py`` stands in.

5 A full sign-off run on RT11d (S39)
====================================

S39 ran every group on RT11d as routed and finished without the
post-route ECO (``-j 8``, in RT11d's worktree at commit e0e0fa1 with the
pending rows of that commit; about 30 minutes). The layout and timing
groups gave S36's figures again; the groups that S36 had left out:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 647 s
   FAIL  drc          3 of 4 items passed, 1142 s
           fail pending/rule/*: nothing fails under the pending row pilica_ilm:drc:rule/*: remove the row
           note: the deck ran on 119 of the die's 594 windows; --seed draws others
   PASS  bench        15 of 15 items passed, 133 s
   PASS  gatesim      24 of 24 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 372 s
   SIGNOFF FAIL pilica_ilm (not signed off): 23 passed; failed: drc; open: routing, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The drc group found no judged rule broken in its 119 windows (S35 on
RT10: 4 markers of M4.S.2 in the north-west hotspot), so the pending row
of the drc rules is removed, as the run asks; the deck did not run on the
other 475 windows. With that row gone the run's verdict on RT11d would be
SIGNOFF OPEN on the pending rows of routing (one violation), ir (a 'tool:'
row), slack, clocks, electrical and record. The pending rows of those
groups now name S39 beside S36.

6 Flat timing on RT11d (FT7)
============================

FT7 ran ``make -k flat-timing`` in RT11d's worktree (RT11d's netlists and
extracted parasitics, the partitions of R19 and R21):

.. table:: Flat timing, run FT7 on RT11d (FT6 on RT10 in brackets)

   ============  =====================  =====================  =============  ==============
   Mode, corner  Setup (ps, endpoints)  Hold (ps, endpoints)   Skew (ps)      Insertion (ps)
   ============  =====================  =====================  =============  ==============
   func, SS      -133.4 (48) [-90.9]    -27.1 (359) [-36.2]    112.3 [115.9]  624.0 [630.9]
   func, FF      +55.9                  -17.6 (463) [-21.7]    80.3 [78.3]    405.5
   shift, SS     +290.5                 -27.1 (342) [-36.2]    112.3          624.0
   shift, FF     +346.0                 -17.6 (389) [-21.3]    80.3           405.5
   ============  =====================  =====================  =============  ==============

One driver still has no parasitics, the expansion partition's dead scan
buffer (R21 predates the re-ordering fix of commit 7bd9882). Setup is led
by ``scan_in[14]`` to ``u_slice2/s2_stack[102]`` (-133.4 ps; the views
read -68.7 ps at the slice's pin), the path of the west edge column of
section 2. Hold at SS is led by ``u_expansion/u_lane3.res_stack[20]`` to
``u_south.g_lane[3].stack[20]`` (-27.1 ps), whose launch register inside
the partition is clocked at 517.6 ps and whose capture register in the
south strip at 643.9 ps; sign-off on the partition's view reads the same
path at -6.9 ps (S36). In flat timing the path takes 420.8 ps from the
partition's clock pin to its ``res3_stack[20]`` pin with the early derate
of 0.95 (442.9 ps without it); the partition's slow view (R21's, as the
top reads it) gives that arc 462.0 ps (falling, at 1.44 fF) to 465.8 ps
(at 2.88 fF). A view written again from R21 with every cell and net
derate set to 1.0 came out identical to the flow's, so the view holds no
derate of its own. In the view's own session (R21's routed database, its
SPEF, the flow's constraints with their derates) the path to
``res3_stack[20]`` arrives at 435.5 ps as a min path (the register's
clock at 323.8 ps) and at 511.2 ps as a max path (376.9 ps): without the
derates about 458 and 487 ps. The view's one arc, which the top reads for
both setup and hold, lies near the max path's figure, so hold at the top
on a partition's outputs reads up to about 20 ps better than flat timing
does, and setup worse. The views are not changed in this round.

7 The edge columns closed (RT13)
================================

RT13 took RT11d's tree-stage database and ran the global route with the
columns between the slices and the die's edge (x = 0 to 0.288 um beside
slices 0 and 1, x = 217.992 to 218.322 um beside slices 2 and 3, over the
slices' height) closed to M2 to M5 by routing blockages in the top's
pre-route hook, and one design-rule pass on the final routes. A capacity
adjustment of the global router over the same columns left its resources
as they were, since the columns are narrower than its cells (first two
starts of RT13, stopped); the blockages took 4,378 of M3's and 3,184 of
M5's resource units. The slices' own blockages leave a further 0.216 um
inside their edge free, so 11 nets still ran more than 10 um along the
east column on M2 to M5 (RT12: 32 nets), none along the west one (RT12:
12).

.. table:: RT13 against RT12 and RT11d (flow's figures at global route)

   ==================================  ===============  ===============  ===============
   Figure                              RT11d            RT12             RT13
   ==================================  ===============  ===============  ===============
   setup before repair (ps)            -158.8           -158.8           -62.6
   overflow, first / final routes      26 / 33          26 / 33          33 / 34
   setup after the repairs (ps)        -49.4            -40.6            -33.3
   hold after the repairs (ps)         +4.0             +4.0             +4.0
   pins over the slew limit, final     not counted      42               39
   ==================================  ===============  ===============  ===============

RT13 was routed at ten threads (52 minutes to 5 violations after 21
passes: 18,809, 4,764, 3,662, 859, 452, 354, 242, ...; RT11d at twelve:
17,046, 3,937, 3,131, 793, 292, 179, 135, ...). Its post-route ECO, at the
top's port margin of 6 ps (now the flow's, section 1), balanced the taps
to 4.0 ps at SS and 11.8 ps at FF in 25 swaps, but wanted 213 slew
buffers (300 pins over 256 ps on its extraction), 181 hold cells (259
endpoints under 6 ps) and 45 resized cells: 445 cells changed, over the
stage's 400, and the routed database stayed. RT13 was finished without
the ECO, and S41 ran the layout and timing groups on it (``--only
slack,clocks,electrical,routing,placement,power -j 8``, 5 minutes):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 41 s
           fail slew/func/SS: 87 pins over; worst res2_stack[87] 0.6615 ns (at most 0.32)
   OPEN  slack        22 of 30 items passed, 41 s
           fail setup/func/SS: -0.097551 ns (at least 0), scan_in[16] to u_slice2/scan_in[2]; 5 of 11670 endpoints miss
           fail output_setup/func/SS: -0.065346 ns (at least 0), u_south.g_lane[3].handle[21]$_DFF_P_/QN to res3_handle[21]; 15 of 1843 endpoints miss
           fail hold/func/SS: -0.015215 ns (at least 0), u_expansion/res1_stack[121] to u_south.g_lane[1].stack[121]$_DFF_P_/D; 57 of 11669 endpoints miss
           fail hold/func/FF: -0.021939 ns (at least 0), u_north.slot_valid[3]$_SDFF_PN0_/QN to u_north.g_lane[3].stack[10]$_DFF_P_/SI; 81 of 11669 endpoints miss
   FAIL  routing      4 of 8 items passed, 178 s
           fail shorts: 2 shorts: _06418_ to net1475 on M2 at 185.193 253.683 um, _05304_ to net1226 on M2 at 185.355 253.575 um
   OPEN  clocks       8 of 10 items passed, 276 s
           fail slew/func/TT: 106.32 ps (at most 60), u_south.u_desc_stage4.out_data[231]$_DFF_P_/CLK; 1 of 4538 pins over

The better setup at global route did not survive the detailed route: the
scan inputs into slice 2 read -97.6 ps (RT11d: -68.7 ps), hold -15.2 ps
at SS and -21.9 ps at FF (RT11d: -6.9 and -7.6 ps), and the router left
5 violations with 2 shorts in the north strip at x = 185 um, where the
port groups of lanes 2 and 3 meet. The slew pins fell from 98 to 87, led
again by the result outputs of lane 2. RT13 is rejected; the blockages
are not in the flow, and RT11d stays the top's best database.

8 Every other edge pin on M7 (RT14)
===================================

The north and south edges hold 1,689 and 1,805 pins on M5 (doc,
integration notes, section on pins), which leave the strips on the
strips' own M3 and M5 tracks, shared with the strips' cells and straps;
the detours of section 2 run along the strips before they climb. RT14
built the top from RT11d's netlist with every other pin of each north and
south run moved to the nearest M7 track clear of the top's M7 straps
(1,221 of 3,494 pins on M7; the others stay on M5), so that a port could
rise straight over the partitions:

.. table:: RT14 against RT11d (flow's figures)

   ==================================  ===============  ===============
   Figure                              RT11d            RT14
   ==================================  ===============  ===============
   tree stage setup / hold (ps)        -55.8 / -7.1     -83.4 / -70.8
   overflow, first / final routes      26 / 33          138 / 144
   setup after the first repair (ps)   -46.9            -90.2
   setup / hold, final (ps)            -49.4 / +4.0     -61.3 / +4.0
   pins over the slew limit, final     not counted      39
   ==================================  ===============  ===============

The tree stage ended at -83.4 ps of setup and -70.8 ps of hold (the
cause was not traced), and the global route kept 138 overflow units after its first route; 77 of the
131 overflowed cells that its report lists lie in the east channel at
x = 140 to 160 um. The slew pins at the final route
stayed at 39, as in RT13. RT14 is rejected and was not routed; the pins
stay on M5.

8a A larger reserve on M2 to M5 (probes GP1 and GP2, RT15)
==========================================================

Two probes routed RT12's repaired database once more with a plain global
route (no tree-first pass, 15 congestion iterations, six threads each),
at the flow's reserves (GP1: 15% on M2 to M5, 5% on M6 and M7) and with
35% on M2 to M5 and none on M6 and M7 (GP2), and counted on the global
route's parasitics:

.. table:: Plain global route of RT12's database (probes)

   ================================  ===============  ===============
   Figure                            GP1              GP2
   ================================  ===============  ===============
   overflow                          229              121
   pins over the slew limit          111              79
   setup / hold (ps)                 -63.3 / -28.3    -63.2 / -24.3
   detoured nets (section 2)         126              120
   M6 / M7 over slice 2 (um)         1,019 / 1,088    2,393 / 2,472
   ================================  ===============  ===============

RT15 then ran the flow's global route stage on RT11d's tree database
with the reserves of GP2. Its first route overflowed 8 cells (RT11d: 26),
but setup before repair read -278.1 ps (RT11d: -158.8 ps), and the final
route kept 34 overflow units, setup -58.4 ps, hold +2.9 ps and 37 pins
over the slew limit (RT11d: 33, -49.4 ps, +4.0 ps). RT15 was not routed;
the reserves stay at 15% and 5%.

8b Where the detours come from (probe GP3), and the channels held back (RT16)
=============================================================================

Probe GP3 routed the 256 nets of lane 2's ``res2_stack`` ports alone on
RT12's database, every other net set aside. Alone they take direct
routes: ``res2_stack[52]`` runs 111 um for a box of 108 um (down the east
channel on M3 to y = 8 um, east on M4 in the south strip, down to its pin
on M5), where RT12's full route took 314 um; the 256 nets take 14,736 um
of guide alone against 23,166 um in the full route. The detours come from
the other nets' use of the east channel's vertical tracks, not from a
blockage: in RT11d's routed database M3 carries 108 wires in the channel's
5 um at x = 150 to 155 um across y = 13 um, about 78% of its tracks,
while M7 over slice 3 beside it carries about half of its own.

RT16 took RT11d's tree database and held back 40% of M3 and M5 in both
vertical channels (x = 62.52 to 72.58 um and 145.73 to 155.76 um, over the
partitions' height), so that long north-south runs would take M7 over the
slices. The first route overflowed 1,236 units (RT11d: 26), 932 of its
1,179 listed cells horizontal, most of them over the expansion partition
and slice 3 beside the east channel (x = 140 to 160 um) and beside the west
one (x = 60 to 80 um), where the channels' east-west turns moved onto M6;
setup before repair read -78.6 ps (RT11d: -158.8 ps). RT16 was stopped
after its first route and is rejected.

9 The expansion partition with the re-ordering fix (R22, S40)
=============================================================

R22 built the expansion partition from its RTL at commit 28b34af
(``make abstract-ilm_expansion`` at four threads, 2 h 1 min with its
post-route ECO, finish, threshold swaps and views). The scan re-ordering
removed 4 buffers left without a load (chain 6), the dead scan buffer
that flat timing has reported since FT4. Its post-route ECO changed 186
cells and rerouted 373 nets (2,218 s): setup -34.7 to -7.5 ps, hold -13.3
to -4.3 ps, slew violations 80 to 0, on the flow's extraction. The
detailed router and the ECO's reroute both ended at 6 violations at lane
3's binding macro's pin edge. S40 (``signoff run``, full, four threads):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 64 s
           fail shorts: 1 shorts: VDD to u_lane3.binding_read_data[100] to u_lane3.binding_read_data[103] to u_lane3.s10_stack[172]
   FAIL  slack        33 of 36 items passed, 190 s
           fail setup/func/SS: -0.007207 ns (at least 0), scan_in[8] to u_lane1.s9_stack[232]$_DFF_P_/SI; 1 of 20886 endpoints miss
           fail hold/func/FF: -0.004307 ns (at least 0), scan_in[11] to u_lane2.s12_stack[24]$_DFF_P_/SI; 1 of 20886 endpoints miss
   FAIL  routing      4 of 6 items passed, 609 s
           fail shorts: 3 shorts: VDD to u_lane3.binding_read_data[103] on V4 at 53.052 32.892 um, ...
   FAIL  clocks       8 of 10 items passed, 704 s
           fail slew/func/TT: 62.93 ps (at most 60), u_lane2.mode_ttl[1]$_SDFFE_PN1P_/CLK; 9 of 10153 pins over
   SIGNOFF FAIL ilm_expansion (not signed off): 24 passed; failed: routing, lvs, slack, clocks

Hold buffers take 9.03% and SLVT 4.8% of its cells (pass). R21 reached
the same state at the same pin edge and needed a second ECO round and
the threshold swaps timed on sign-off's extraction (EC11, EC13, EC15)
before S29 passed; those steps have not run on R22. R21 (S29) stays the
expansion partition's signed-off database, and the top's views stay
R21's.

9a The hand-off on RT11d (HF3)
==============================

HF3 ran ``make handoff`` in RT11d's worktree (commit e0e0fa1, two
threads, 182 s): the top's LEF and Liberty views at SS, TT and FF, each
written in a session of its own corner, then the 33 files of the three
levels and the manifest, with the partitions of EC14 and EC15. The
integration notes now name HF3 and RT11d's misses (S39, FT7).

10 Next steps
=============

- The detours: about 40 pins stay over the slew limit at the final
  global route in RT12 to RT15 alike. The result nets route directly when
  alone (GP3), and detour because the east channel's vertical tracks are
  taken, while M6 and M7 over the slices stay nearly empty (RT12's
  guides: about 1% of M6's and 4% of M7's tracks over slice 3's
  interior). Holding the channels' tracks back overflowed the partitions'
  edges instead (RT16). What remains to try is to take the long
  north-south runs out of the channels at their source: the lane result
  registers, which the placer spreads along the channel from y = 9 to
  179 um (lane 2), and the routes from them, by placement or by repeaters
  at the strip.
- The hold drift: the H-tree's east and west branches differ in wire
  (26.4 against 16.3 fF from the root), which no threshold swap balances
  at both corners; equal branch wires. On the partitions' outputs the
  top's hold reads up to about 20 ps better on the views than flat (the
  views' one arc follows the max path, section 6): a hold margin of that
  size on those paths in the top's repairs, or views with a min arc.
- R22: the binding macro's pin edge and the swaps, as for R21, before its
  views replace R21's.
