.. ===========================================================================
.. closure_round4.rst : descriptor stations, ECO second round, top route
.. ===========================================================================

======================
Closure, fourth round
======================

The runs below followed the third round (record, closure third round).
Trials ran in worktrees with build folders of their own at the thread
counts named, from the clean run's databases where a row says so. The
top's trials started from the floorplan and pin placement of run R17 and
read the partitions' routed views of runs R15 and R16 (commit c9419f1).

1 Top: descriptor stations at global route (trials TP6, TP7, TP9)
=================================================================

Run R17 placed descriptor stages 1 and 2 into the north strip and 3 and 4
into the south strip, each cell at its own x, and its global route
overflowed on 2,984 edges; trial TP5, with the stages where the placer put
them, left 143 (record, closure third round, section 9). TP5 spread
stage 3 from y 5 to 252 um over both channels and strips, so that one
gated branch spanned the die, the centre-west local tree's register
arrivals spread over 92.5 ps at SS, 678 hold buffers went in at the tree
stage, and scan paths between that tree and the south-west tree missed
hold by up to 108 ps at global route. Three placements of the stages
between the two were tried, each judged at global route:

- TP6 (commit 275375d, eight threads): stages 1 and 2 in the north strip
  and 3 and 4 in the south strip, each station's cells in their order in
  x drawn into the span of its descriptor pins within the centre
  partition's columns less 2 um (north 74.6 to 143.7 um, south 78.8 to
  140.0 um), away from the channels' feet.
- TP7 (commit c620a5f, four threads): stages 1 and 2 in the north strip at
  their own x, stage 4 in the south strip within the output pins' span,
  and stage 3 in bit order in the west channel over 70 um around the
  centre station's height.
- TP9 (commit 964a76a, six threads): as TP7, with stage 3 over the west
  channel's whole height (y 12.5 to 248.3 um).

.. table:: Top at global route, descriptor stage placements

   ========  ==================================  ==============  ================  ===================================
   Run       Stages 1 and 2 / 3 / 4              Hold buffers    Overflow, after   Overflow, final (15 rounds)
                                                 at the tree     5 router rounds
   ========  ==================================  ==============  ================  ===================================
   R17       north own x / south own x / south   454             4,435             2,984
   TP5       as placed                           678             230               143
   TP6       north window / south window /       510             9,326             7,734
             south window
   TP7       north own x / channel, 70 um /      2               12,111            stopped
             south window
   TP9       north own x / channel, full         353             12,668            stopped
             height / south window
   ========  ==================================  ==============  ================  ===================================

TP6's overflow lay at the ends of the north window (x 60 to 80 and 140 to
160 um, 1,196 and 1,248 edges east-west), where the desc_in pins reach 11
um beyond the window, and at the channels' feet as in R17 (492 and 343
edges north-south): drawing the south stages away from the feet did not
clear them. TP7 and TP9 overflowed east-west over the centre partition
between the channel and the bus (x 60 to 100 um): there only M6 runs
east-west, at about three tracks in each 0.57 um routing cell, while the
1,024 wires into and out of stage 3 turn west at the stage's heights.
TP9's tree stage was good on its own terms (the centre-west tree's
arrivals within 25.4 ps, 353 hold buffers), but it cannot be routed. The
flow therefore leaves the stages where the placer puts them and repairs
hold at global route (commit 0b2eb85); ``station_place.tcl`` stays for
trials that name the stages to move.

2 Post-route ECO: a second round for slew pins (trial EC7)
==========================================================

Trials EC4 and EC6 met the slice's setup on the flow's extraction and were
set aside for one and two slew pins on a net that the ECO had routed
again (record, closure third round, section 7). A first round that is set
aside for slew pins alone, with setup or hold gained and nothing else
worse, is now followed by a second round (commit c8169bd). It extracts the
first round's result in a session of its own, repairs only the design
rules on those routed wires, routes the changed cells' nets again and is
judged against the figures from before the first round. Trial EC7 ran it
on R15's routed database at four threads::

   [INFO FLW-0956] ECO: setup -11.5 to 2.8 ps, hold -19.6 to -20.1 ps, slew violations 0 to 2
   [INFO FLW-0948] The first round failed on slew alone: a second round repairs the design rules on its routed wires
   [INFO FLW-0951] 4 cells changed, 7 nets to route again
   [INFO FLW-0956] ECO: setup -11.5 to 2.8 ps, hold -19.6 to -20.1 ps, slew violations 0 to 0

The second round's result was kept. Its detailed route took 48 minutes
for seven nets, since the router repeats its passes over the two
violations that R15 left at the adjacency macro. EC7 was not finished to
GDS or signed off; the slice of run R18 takes the ECO in its own flow.

3 Slice with the strip's strap pair (run R18)
=============================================

Run R18 built the slice of commit c8169bd, with the strap pair at the east
strip's west end (commit e198989, first strap centred at 51.9 um) and the
ECO's second round, at seven threads. Its global route matched trial R14's
to the edge (19 overflowed edges at the corridor's mouth; setup -4.13 ps
and hold -19.33 ps after repair), so the placement does not depend on the
thread count. The detailed route ended its twenty passes with 14
violations, against 2 in R15, all between x 50.7 and 51.9 um: between the
adjacency macros' east edge (x 50.838 um) and the new pair (VSS strap
51.84 to 51.96 um), whose via stacks from M2 to M5 take the M3 and M4
tracks that the routes to the macro pins use there. Before the ECO the
flow's extraction gave setup -0.12 ps and hold -18.95 ps. The ECO's first
round inserted 58 hold buffers and changed 77 cells, and was routing 149
nets again when the machine stopped and its build folder was lost. R18
has no GDS, no sign-off run and no measured drop.

The pair moved to the middle of the rails' 4.2 um span, first strap
centred at 53.436 um on an M5 track (commit 598a76e), which leaves the
2.6 um next to the macros free of via stacks and halves the longest rail
end.

4 Top: detailed route without the stations (run RT1)
====================================================

Run RT1 routed the top from trial TP5's tree database (commit 0b2eb85,
with the repair at global route) at eight threads. The global route left
143 overflowed edges, as in TP5. The repair on its parasitics gave setup
-136.5 ps, all on the partitions' ``scan_en`` pins, which the flow's
constraints time within one period at the top (the sign-off holds
``scan_en`` constant in both modes), and hold -72.9 to -43.88 ps with 25
hold buffers, the worst on scan inputs of descriptor stage 3. The detailed
route's first pass ended with 17,542 violations (R17: 21,781), each pass
taking about 20 minutes. The machine stopped during the second pass, so
RT1 has no routed figures and its convergence is not known.

5 Slice with the pair at the strip's middle (runs R19 and S17)
==============================================================

The machine was replaced after R18 and RT1, and every build folder was
lost. Run R19 built the slice of commit 598a76e from synthesis in a fresh
worktree with an empty build folder, at seven threads, through the
project's stages to GDS (``make finish-ilm_slice``); its sign-off run S17
ran at four threads with ``--record`` and renewed the slice's rows of
``runs/signoff.csv``.

- Global route: no overflow (R14 and R18: 19 edges at the corridor's
  mouth). Setup -26.0 ps and hold -64.7 ps before the repair, -9.4 ps and
  -20.0 ps after it.
- Detailed route: no violation after its passes, in 46 minutes (R18: 14,
  R15: 2).
- ECO: before it, setup -27.8 ps, hold -7.4 ps and 2 slew pins on the
  flow's extraction. Threshold swaps of 211 cells met setup, 60 hold
  buffers and 13 design-rule buffers went in, and 281 cells and 559 nets
  were routed again. The router stopped on a pin with no access point
  (``s6_node_a[2]/D``, DRT-1231), routed that cell's nets again and ended
  with 133 violations, on which setup read -112.4 ps and hold -32.6 ps.
  The check set the round aside and the router's database went on.

.. table:: Slice, runs S15 and S17

   ====================  ======================================  ======================================
   Item                  S15 (R15, commit c9419f1)               S17 (R19, commit 598a76e)
   ====================  ======================================  ======================================
   setup, func SS        -23.3 ps, 39 endpoints, header inputs   -27.8 ps, 38 endpoints, read_slot[2]
                                                                 to s7_slot[227]
   hold                  -4.2 ps at FF, rst_n                    -19.9 ps at FF (34 endpoints), -7.5 ps
                                                                 at TT, scan_in[3] to s2_stack[1] SI
   slew                  none                                    2 pins at 320.2 ps at FF (limit 320)
   router violations     2 M4 shorts at the adjacency macro      none
   IR drop               VDD 1.23%, VSS 1.29% (share 1.0%)       VDD 0.44%, VSS 0.48%
   port skew, SS         46.8 ps (limit 44.4 ps)                 9.6 ps
   clock skew            not recorded                            67.8 ps
   utilization, routed   54.84% (window 50 to 54)                53.47%
   drc, lvs              clean                                   clean
   checks passed         22                                      22; fail: routing, ir and clocks on
                                                                 pending rows that no longer fail,
                                                                 electrical (slew); open: slack
   ====================  ======================================  ======================================

The pending rows of routing, drop and port skew are removed, and the
slice's rows now name S17. The worst setup path launches from the s6
branch and captures on the s7 branch: the launching register's clock
arrives at 421.3 ps and the capturing one's at 322.8 ps, behind a leaf
driven from a 64 fF s6 net whose 54 ps slew makes the leaf buffer take
74 ps. The tree builder had moved the s6 gate 57 um, from (32.6, 98.8) to
(39.8, 48.9) um, to the middle of its 515 registers. The branch means
were within 10 ps of each other at the tree stage (FLW-0933), so the skew
lies between registers of one branch, which the branch balance does not
see. The two slew pins are 0.2 ps over at FF. The hold misses are scan
inputs at FF, where the ECO's buffers would have gone.

.. figure:: ../doc/pictures/ilm_slice_routed_r19.png

   Routed slice, run R19 (commit 598a76e)

6 Expansion partition (runs R20 and S18)
========================================

Run R20 built the expansion partition of commit 598a76e beside R19, in the
same worktree at seven threads; S18 signed it off at four threads with
``--record``. It was the first expansion partition built with the inner
tree buffers moved over their loads (commit f9f4ba4, tried on the slice
alone in trial CT1): 73 of its 85 inner buffers moved, the farthest by
72 um.

- Global route: no overflow; setup -117.3 ps and hold -94.4 ps before
  the repair.
- Detailed route: 5 violations after twenty passes (R16: 4).
- ECO: before it, setup -55.1 ps, hold -26.3 ps and 61 slew pins on the
  flow's extraction. It inserted 18 design-rule buffers and 128 hold
  buffers, swapped 14 cells' thresholds and routed 316 nets again, and
  came out at setup -56.4 ps, hold -26.1 ps and no slew pin: a check that
  failed now passed, so it was kept.

.. table:: Expansion partition, runs S16 and S18

   ====================  ======================================  ======================================
   Item                  S16 (R16, commit c9419f1)               S18 (R20, commit 598a76e)
   ====================  ======================================  ======================================
   setup, func SS        -32.5 ps, 21 endpoints                  -10.7 ps, 1 endpoint, lkp1_valid to
                                                                 u_lane1.u_gate_s9.u_icg ENA
   hold                  -16.6 ps at FF, 12 endpoints            -59.3 ps at FF (138 endpoints), -44.2
                                                                 ps at SS (83), scan_in to SI pins
   slew                  none                                    none
   clock pins            pass                                    port skew 51.0 ps at SS (limit 44.4
                                                                 ps, 8 registers); slew 64.2 ps at TT
                                                                 (limit 60 ps, 11 pins)
   router violations     4 at the lane 0 and 1 binding macros    6 M4 short markers at the lane 3
                                                                 binding macro's pin edge, 3 shorts
   lvs                   clean                                   1 short, VSS to binding_read_data[103]
   IR drop               VDD 0.51%, VSS 0.54%                    VDD 0.43%, VSS 0.59%
   clock skew            not recorded                            92.4 ps
   hold buffers          8.78%                                   9.72%
   utilization, routed   53.42% (window 52 to 56)                54.05%
   SLVT share            4.8%                                    5.2%
   checks passed         23                                      23; fail: routing, lvs, clocks; open:
                                                                 slack
   ====================  ======================================  ======================================

The clock misses are new with the moved inner buffers, and the hold
misses grew with them, so the move is now the slice's alone (commit
952f590, ``ILM_CENTER_TREE_BUFFERS``); run R21 builds the expansion
partition again from its tree stage.

.. figure:: ../doc/pictures/ilm_expansion_routed_r20.png

   Routed expansion partition, run R20 (commit 598a76e)

7 Top on the tree-stage views: clock gates and their trees (trials RT2 to RT4)
==============================================================================

The top was built from synthesis at four threads on the partitions'
tree-stage views of R19 and R20 (``make abstract-cts-LEVEL``), so that its
place and route could start while the partitions routed. Those views have
the routed views' pins; their blockages stop 0.144 um short of the
partitions' south edge (and the expansion partition's north edge), which
the routed views cover.

RT2 (commit 598a76e): the tree stage inserted 1,237 hold buffers. The taps
spread over 11.0 ps at SS and 10.4 ps at FF, but the registers of the
south-west and centre-west local trees spread over 68.7 and 75.1 ps. The
global route left 318 overflow units (M6 121, M7 192) in about 20 routing
cells, and read setup -300.1 ps and hold -255.7 ps before repair. The
worst hold path captured on the south descriptor stage::

   clkbuf_1_1__f_clknet_htree_tap_south_west/Y   81.2 fF          373.2
   htree_pad_south_west_811655/A                 632.5 ps slew    584.1
   u_south.u_desc_stage4.u_gate.u_icg/CLK                         705.6
   ...
   slack (VIOLATED)                                              -255.7

The tap was chosen by the gate's placed site, (70.25, 51.57) um. A probe
that ran the tree stage's steps one by one found the tree builder moving
the gate to the middle of its 512 registers, (109.28, 54.27) um, over the
expansion partition, and legalization then taking it to the east channel,
(146.34, 52.92) um: 76 um from the south-west tap. The gates now hold
their sites while the tree is built (commit 9d5b6bb), and RT2 was stopped
in its repair.

RT3 (commit 9d5b6bb, RT2's placement): 836 hold buffers at the tree
stage, the same register spreads (68.6 and 75.3 ps), and at global route
481 overflow units (M6 126, M7 354), setup -390.9 ps and hold -198.7 ps
before repair. The gate stayed at its site, but the root buffer of its
tree went to the middle of the registers and was legalized to (146.34,
54.00) um, again 76 um from the gate: the gate's output net carried 75.0
fF and 211.7 ps of wire delay. Timing was far from met, so RT3 was
stopped in its repair and not routed.

The descriptor stages' registers lie where the placer puts them, over the
south or north strip and both channels (stage 3 from y 9.7 to 250.6 um),
and each stage has one gate. A gate whose registers lie nearer to more
than one local tap now gets a copy for each further tap, on the same
clock, enable and test enable, and each copy drives the registers nearest
to its tap (commit 6a1ea66). On RT2's placement this made 14 copies of 8
gates, stage 3 in six parts. RT4 builds the tree with them.

RT4 (commit 6a1ea66, RT2's placement): with the copies the tree stage
inserted 746 hold buffers and the local trees' registers spread over 9.7
to 58.9 ps (centre-west 75.3 to 14.1 ps). At global route, before repair:
329 overflow units in 11 routing cells, 8 of them at the north-west corner
(x 20 to 40, y 240 to 260 um) on the lanes' slot stacks; setup -341.2 ps
and hold -169.7 ps. The worst hold path captured on the south stage's
west part again behind a long clock net::

   clkbuf_1_1__f_u_south.u_desc_stage4.data_clk/Y   95.1 fF       513.9
   clkbuf_leaf_3_u_south.u_desc_stage4.data_clk/A   622.5 ps slew 721.2
   ...
   slack (VIOLATED)                                              -121.2

The gate and its leaves stood in the west channel (x 70 um), the tree's
root and both second-level buffers at x 146.34 um in the east channel:
the tree builder had put them at the middle of the registers, over the
expansion partition, and legalization had moved them east. The local
trees' buffers now move, leaves first, onto the site of the cell of their
net nearest to the middle of their driver and loads before the taps are
balanced (commit 44286c2); on RT4's tree this moved 297 buffers, the
farthest by 92.3 um, and legalization then moved none more than 5.2 um.

RT5 (commit 44286c2, RT2's placement): 409 hold buffers at the tree
stage and local spreads of 6.6 to 46.8 ps.

.. table:: Top tree stage and global route on RT2's placement

   =====  ===================  ============  ===============  ==================  ==================
   Run    Tree change          Hold buffers  Local spread,    Global route        Setup / hold
                               at the tree   SS (ps)          overflow units      before repair (ps)
   =====  ===================  ============  ===============  ==================  ==================
   RT2    none                 1,237         5.7 to 75.1      318                 -300.1 / -255.7
   RT3    gates held           836           5.9 to 75.3      481                 -390.9 / -198.7
   RT4    gates copied by tap  746           9.7 to 58.9      329                 -341.2 / -169.7
   RT5    buffers settled      409           6.6 to 46.8      286                 -441.7 / -136.2
   =====  ===================  ============  ===============  ==================  ==================

RT5's worst setup path before repair was a scan hop between two parts of
descriptor stage 3, a 102.5 fF net from a register output with 1,315 ps
of slew, which the design-rule repair at global route buffers; its worst
hold paths still captured on the south stage's west part, behind a 87.9
fF net between the tree's second level and a leaf (167.7 ps of wire):
that part's registers reach from the south strip up the west channel to
y 108 um. Each step lowered the tree stage's hold buffers and the hold
miss at global route. RT5's repair on the global route's parasitics ended
at setup -158.5 ps and hold -105.5 ps: setup stopped at -114.9 ps on the
descriptor output ``desc_out_data[457]`` (RSZ-0062), and hold at -105.4
ps on ``u_north.lane0_stack[251]``, a lane 0 header register, where its
hold buffers would have broken setup (RSZ-0064, 3 inserted). None of RT2
to RT5 met timing at global route, so none was routed in detail. Clustering each descriptor stage's registers where
the stage's wires allow is the next step; the station placements of TP6
to TP9 overflowed the global route.

8 Expansion partition without the moved buffers (runs R21 and S19)
===================================================================

Run R21 built the expansion partition of commit 952f590 at seven threads
in a fresh worktree, whose synthesis and placement came out the same as
R20's (the placed databases are identical). Its tree keeps the tree
builder's buffer places. S19 signed it off at eight threads with
``--record``.

- Global route: no overflow; setup -0.2 ps and hold -47.6 ps before the
  repair (R20: -117.3 and -94.4 ps), -21.3 and -35.0 ps after it.
- Detailed route: 4 violations after twenty passes.
- ECO: setup -57.7 to +2.2 ps, hold -17.0 to -16.9 ps, no slew pin before
  or after, 158 cells changed and 313 nets routed again in 32 minutes:
  kept.

.. table:: Expansion partition, runs S18 and S19

   ====================  ======================================  ======================================
   Item                  S18 (R20, commit 598a76e)               S19 (R21, commit 952f590)
   ====================  ======================================  ======================================
   setup, func SS        -10.7 ps, 1 endpoint                    +1.6 ps (met)
   hold                  -59.3 ps at FF, 138 endpoints           -16.7 ps at FF (8 endpoints), -0.3 ps
                                                                 at TT (1), scan_in to SI pins
   clock pins            port skew 51.0 ps, slew 64.2 ps at TT   port skew 32.1 ps (limit 44.4 ps),
                                                                 slew 56.9 ps at TT (limit 60 ps)
   router violations     6 markers at the lane 3 binding macro   1 M4 spacing and 1 M4 short marker at
                                                                 the lane 1 binding macro's pin edge
   lvs                   1 short                                 clean
   IR drop               VDD 0.43%, VSS 0.59%                    VDD 0.51%, VSS 0.54%
   clock skew            92.4 ps                                 60.2 ps
   hold buffers          9.72%                                   8.99%
   utilization, routed   54.05%                                  53.57% (window 52 to 56)
   SLVT share            5.2%                                    4.8%
   checks passed         23                                      25; fail: slack (hold, and the
                                                                 setup pending row that no longer
                                                                 fails); open: routing
   ====================  ======================================  ======================================

The setup, shorts, lvs and clock pending rows are removed and the hold and
routing rows name S19. The two router markers lie at the same binding
macro pin as one of R16's four (review F6, still open for the expansion
partition's macro edges).

.. figure:: ../doc/pictures/ilm_expansion_routed_r21.png

   Routed expansion partition, run R21 (commit 952f590)
