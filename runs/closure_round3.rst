.. ===========================================================================
.. closure_round3.rst : branch buffers, strip straps, clean sign-off run
.. ===========================================================================

======================
Closure, third round
======================

The runs below followed the second round (record, closure second round).
Trials ran in worktrees with build folders of their own at the thread
counts named. The clean run is ``make signoff`` from a fresh clone with
``build/`` a link to an empty folder, at the Makefile's thread counts
(seven a partition, fourteen for the top).

1 Slice: inner tree buffers over their loads (trial CT1)
========================================================

In sign-off run S13 the worst setup path (-41.0 ps) ran from
``read_slot[1]`` to ``s7_slot[208]``, and its launch clock passed
``clkbuf_leaf_8_s6_clk`` 128 ps after ``clkbuf_1_1__f_s6_clk``, against 35
to 60 ps on the other leaves::

    16  63.4507  0.0305  0.0336  0.3272 ^ clkbuf_1_1__f_s6_clk/Y (BUFx24_ASAP7_75t_L)
    13  15.9480  0.0285  0.1280  0.4552 ^ clkbuf_leaf_8_s6_clk/Y (BUFx24_ASAP7_75t_L)

The tree builder had left ``clkbuf_1_1__f_s6_clk`` at (53.4, 63.2) um, at
the east end of its sixteen leaf buffers, which spread from x 20 to 60 um
and y 61 to 107 um. On R12's routed database the s6 branch's register
arrivals spread over 86.1 ps at SS (the slice's other gated branches 7 to
34 ps). The clock hook now moves every tree buffer that drives only tree
cells to the middle of its loads' bounding box before the branches are
balanced (commit f9f4ba4). Trial CT1 ran the tree and global route stages
from R12's placement at two threads: 27 of 28 inner buffers moved, the
farthest by 50.6 um.

.. table:: Slice tree and global route, R12 and trial CT1

   ========================================  ==============  ==============
   Figure                                    R12             CT1
   ========================================  ==============  ==============
   s6 branch spread, placement estimate      29.9 ps         18.1 ps
   s5 branch spread, placement estimate      27.1 ps         14.1 ps
   hold endpoints before repair (tree)       1,239           995
   setup after global route, before repair   -31.2 ps        -20.4 ps
   hold after global route, before repair    -66.0 ps        -40.1 ps
   setup after repair at global route        -21.9 ps        -4.8 ps
   hold after repair at global route         -7.4 ps         -16.6 ps
   global route overflow                     0               0
   ========================================  ==============  ==============

The hold left after repair lies on the header inputs into stage 2 (about
-7 ps at FF on 35 endpoints, placement estimate), whose setup is within
7 ps of its limit as well, and on two scan-in pins (-19 ps); the repair
stopped with RSZ-0064 on them. The clean run's slice, without the move,
ended its global route repair at -17.0 ps setup and -15.9 ps hold, so the
hold is not the move's.

2 Slice: header inputs into stage 2
===================================

Hold at global route is left on the header inputs into the stage-2
registers, and a separate hold repair on CT1's database (placement
estimate, one thread) took the worst from -19.0 to -3.1 ps and then
stopped with RSZ-0064, with setup at +0.08 ps. The paths show why the
window is narrow. A header budget is referenced to one register's clock
pin (``at_mean_arrival``), and the timer gives an input path no credit for
the clock path that the reference register and the capturing register
share: the root pads, ``clkbuf_0_clk`` and ``clkbuf_1_1__f_clk``. With 5%
derates each way, the launch reference is taken early and the capture
late over the whole tree. For ``hdr_stack[97]`` to ``s2_stack[97]``:

.. table:: Header input hdr_stack[97] to s2_stack[97], trial CT1 (ps)

   ====================================  ========  ========
   Figure                                FF, hold  SS, setup
   ====================================  ========  ========
   reference register clock arrival      203.2     385.5
   stage-2 register clock arrival        238.1     343.5
   common path in both                   143.0     242.9
   input budget                          -21.0     532.8
   delay cell and input buffer           58.4      144.9
   slack                                 -7.6      +118.6
   ====================================  ========  ========

Read with their derates, the stage-2 register's clock arrives 35 ps after
the reference register's at FF and 42 ps before it at SS. Taken out, the
branches differ by 13 ps at FF and 5 ps at SS, so most of the swing is the
derate on the 360 ps tree, about 36 ps at SS and 22 ps at FF, which no
common-path credit offsets for an input path. Flat timing derates the
partition tree in the same way, since the top's launching register shares
only the H-tree with it, so the header budget of -21 ps (specification,
section 13.3), taken from flat timing, already holds this term. The window
left is a property of the budgets at this tree latency. A shorter
partition tree, or a budget derived again from flat timing of the rebuilt
block, would widen it.

3 Clean run: the slice (runs R15 and S15)
=========================================

``make signoff`` started from a fresh clone of commit c9419f1 with
``build/`` a link to an empty folder. Its slice (run R15) was routed at
seven threads in 84 minutes with 2 router violations left after twenty
passes. The design-rule repair's 20% margin (commit b87688a) was built
for the first time: sign-off found no pin over the slew limit (8 in S13).
The post-route ECO then inserted 96 hold buffers and 5 design-rule
buffers, and its check set the result aside::

   [INFO FLW-0956] ECO: setup -11.5 to -54.0 ps, hold -19.6 to -17.1 ps, slew violations 0 to 1
   [WARNING FLW-0957] The ECO made timing worse: the router's database stays

The repair sees the new cells' nets only as wire-load models (EST-0027),
so its hold step spent setup that the routed wires took back. Hold repair
in the ECO now keeps 20 ps of setup (commit 44c6e02), which trial EC4
measures on R15's database.

Sign-off run S15 ran on R15 from a worktree of the same commit, with
``--record``, and renewed the slice's row of ``runs/signoff.csv``. It
passed 22 checks, drc and lvs among them, and failed on the items below.

.. table:: Slice, runs S13 and S15

   ====================  ======================================  ======================================
   Item                  S13 (R12)                               S15 (R15, clean run)
   ====================  ======================================  ======================================
   setup, func SS        -41.0 ps, read_slot to s7_slot          -23.3 ps, hdr_stack[22] to s2_stack[22],
                                                                 39 endpoints
   hold, FF              -7.1 ps, a scan hop                     -4.2 ps, rst_n to reset_n_local,
                                                                 4 endpoints
   slew                  8 pins                                  none
   router violations     1 short at an adjacency macro           2 M4 shorts at u_adjacency_b's east
                                                                 edge (clknet_0_clk, clknet_0_s6_clk)
   port skew             within the limit                        46.8 ps on s5_slot[75] (limit 44.4)
   IR drop               VDD 0.98%, VSS 1.05%                    VDD 1.23%, VSS 1.29%, at the east
                                                                 strip's clock buffers (52.3, 61 um)
   hold buffers          8.09%                                   8.83%
   utilization, routed   54.24%                                  54.84% (window 50 to 54)
   ====================  ======================================  ======================================

``make checks`` judged utilization only on the placed database, where the
slice stands at 46.85% against the window less the tree's growth, so the
routed figure did not fail it. The check now runs on the routed
partitions as well.

The routed slice of R15, made by ``make picture-routed-ilm_slice`` and
reduced to half size:

.. figure:: ../doc/pictures/ilm_slice_routed.png

   Routed slice, run R15 (commit c9419f1)

4 Slice: inner tree buffers and the strip's straps (run R14)
============================================================

Run R14 built the slice from its floorplan at commit e198989, with the
inner tree buffers moved over their loads and the strap pair at the east
strip's west end, at four threads beside the clean run. Its tree moved 27
of 28 inner buffers, the farthest by 45.9 um. The first global route left
19 overflowed edges, all in the node channel just below the corridor's
mouth (x 17.7 to 25.7 um, y 40.5 to 42.2 um), where R11, R12 and the clean
run's R15 had none::

   M3              139076         80330           57.76%             0 /  1 /  1
   M4              103617         26747           25.81%             1 /  0 / 12
   M5               97525         32021           32.83%             0 /  1 /  6

The incremental route after design repair then stopped on GRT-0232, which
the step now avoids by keeping an allowed overflow (commit 0f3692d).
Resumed from its tree, R14's global route gave setup -16.7 ps and hold
-12.3 ps before repair and -4.1 ps and -19.3 ps after it (R15: -28.6 and
-59.3 ps before, -17.0 and -15.9 ps after). Detailed routing at four
threads, slowed by the overflow at the mouth, still had 42 violations in
its ninth pass after 100 minutes and was stopped, so R14 has no routed
figures and the strap pair's effect on the drop is not yet measured.

5 Post-route ECO with setup kept for hold repair (trial EC4)
=============================================================

Trial EC4 ran the ECO of commit 44c6e02 on R15's routed database at four
threads, with the hold step keeping 20 ps of setup. The hold step then
inserted 17 buffers where R15's had inserted 96, and two threshold swaps
and five design-rule buffers went with them. It routed in about 55
minutes::

   [INFO FLW-0956] ECO: setup -11.5 to 2.7 ps, hold -19.6 to -20.2 ps, slew violations 0 to 1
   [WARNING FLW-0957] The ECO made timing worse: the router's database stays

Setup was met on the flow's extraction, and the check set the result
aside for one new slew pin. The clean run's expansion partition (R16),
with the ECO of commit c9419f1, met setup as well and was set aside for
hold 2.0 ps worse::

   [INFO FLW-0956] ECO: setup -33.3 to 3.7 ps, hold -16.3 to -18.3 ps, slew violations 0 to 0

The ECO therefore repairs the design rules once more after the timing
repairs, and its check now judges by the checks left failing: a result
that makes a failing check pass may cost the others up to 5 ps, and a
check that passed must not fail (commit bee32c3).
Trial EC5 runs that ECO on R15 again.

Trial EC5 ran that ECO on R15 again and changed the same 23 cells as EC4
before routing: the last design-rule pass found nothing, so the slew pin
arises on the rerouted wires. EC5 was stopped before its route, and the
ECO's design-rule repair now takes the flow's 20% margin in place of 10%
(commit 03ebc18).

6 Clean run: the top's global route (run R17)
=============================================

The clean run's top (run R17) was placed and its trees built on the
routed views of R15 and R16, at fourteen threads. Its global route ended
with 2,984 overflowed edges, against 2 in trial TP1::

   M3              421844        244368           57.93%             0 /  4 / 412
   M5              316644        154403           48.76%             0 /  3 / 584
   M6              577490        166327           28.80%             2 /  1 / 943
   M7             1055613        512090           48.51%             1 /  2 / 903
   Total          3040076       1362271           44.81%             7 / 10 / 2984

TP1 placed the north pins only. The tap pads (TP2) and the descriptor
stages put back into their strips (TP4) came after it, and were judged at
the tree stage alone. The congestion report names the nets below most
often, and its edges lie in the south strip and at the feet of the two
vertical channels (x 40 to 80 um and 140 to 160 um, y 0 to 40 um).

.. table:: Nets named in the top's congestion report, R17

   =============================  ==========
   Nets                           Mentions
   =============================  ==========
   repair and tree buffer nets    13,818
   logic nets                     7,847
   ``part_stack``                 3,987
   ``res*_stack``                 2,215
   ``u_south.desc_stage*_data``   1,430
   ``res*_handle``                376
   ``desc_mid_data``              359
   =============================  ==========

The south strip holds stage 16, which takes the expansion partition's
result stacks (``part_stack``) and drives the result pins, and descriptor
stages 3 and 4. With the descriptor stages held in the strip, the 512-bit
bus from the north strip and the result stacks meet in the strip's west
and east parts. The station placement of TP4 is the first suspect and is
to be judged at global route in the next round. Setup after the global
route was -166.9 ps and hold -16.3 ps. TP2's tree stage gave -159.4 ps,
on the partitions' scan_en pins, which the flow's constraints time within
one period; R17's worst path was not read. The top's detailed route ended its first pass with 21,781
violations after 27 minutes and was stopped, so R17 has no routed
figures. The cells of the placed
top are shown below (``picture.tcl`` on R17's global-route database,
reduced to half size).

.. figure:: ../doc/pictures/pilica_ilm_cells_r17.png

   Cells of the top at global route, run R17 (commit c9419f1)

7 Clean run: the expansion partition (runs R16 and S16)
=======================================================

The clean run's expansion partition (run R16) was routed at seven threads
in about two hours with 4 router violations left, and its ECO met setup on
the flow's extraction (section 5) and was set aside. Its sign-off run S16
is the one that ``make signoff`` ran, at two threads, without
``--record``. The figures below are S16's and the project's scripts' on
R16's routed database.

.. table:: Expansion partition, runs S11 and S16

   ====================  ======================================  ======================================
   Item                  S11 (rebuild)                           S16 (R16, clean run)
   ====================  ======================================  ======================================
   setup, func SS        -58.6 ps, 7 endpoints                   -32.5 ps, lkp1_stack[182] to
                                                                 u_lane1.s9_stack[182], 21 endpoints
   hold, FF              -13.5 ps, scan_in[5] to an SI pin       -16.6 ps, scan_in[11] to an SI pin,
                                                                 12 endpoints
   slew                  42 scan_en pins                         none
   clock pin slew        12 pins at TT                           none
   router violations     1 M4 short                              2 M4 spacing and 2 M4 short markers at
                                                                 the lane 0 and lane 1 binding macros
   IR drop               0.48%, 0.50%                            VDD 0.51%, VSS 0.54% (share 1.0%)
   hold buffers          11.27% (R9)                             8.78%
   utilization, routed   54.95% (R9)                             53.42% (window 52 to 56)
   SLVT share            4.4%                                    4.8%
   ====================  ======================================  ======================================

.. figure:: ../doc/pictures/ilm_expansion_routed_r16.png

   Routed expansion partition, run R16 (commit c9419f1)

Trial EC6 ran the ECO of commit d1a790f on R15, with the design rules at
the flow's 20% margin and the check judging by the checks left failing.
The design-rule step inserted 14 buffers in 17 nets, and 33 cells changed
in all. It met setup again and left two slew pins, both on one net that
the ECO had routed again::

   _08846_/A2                            320.00  423.25 -103.25 (VIOLATED)
   load_slew3841/Y                       320.00  408.91  -88.91 (VIOLATED)
   [INFO FLW-0956] ECO: setup -11.5 to 2.8 ps, hold -19.6 to -20.1 ps, slew violations 0 to 2

The same pin read 335.9 ps after EC4, so the new slew comes from that
net's new route and not from the repair's margin. The check set the
result aside, since slew passed before. That net's route before and after
the ECO is the next thing to read.

8 End of the clean run
======================

With the top's route stopped, ``make signoff`` ran the top's sign-off,
which stopped on the missing routed database (ERROR), and ``make checks``.
The partitions' placed utilization, floorplan, hold-buffer and SLVT checks
passed; the block's hold-buffer share, the top's SLVT share, flat timing,
the IR share (the slice's 1.29%) and the top's drop failed, each but the
IR share for want of a routed top, and the target ended with FAIL. The
clean run therefore gives no figure of the top. ``.ci/run`` passed 11 of
11 checks on a clean clone of commit c4d17b1.

9 Top without the station placement (trial TP5)
===============================================

Trial TP5 placed the top again from R17's floorplan, with the partitions'
routed views of R15 and R16, and with ``ILM_NO_STATIONS`` set, so that the
descriptor stages stay where the placer puts them (commit 8358d38 with
the switch, at fourteen threads). Its global route left 143 overflowed
edges where R17's left 2,984::

   M6              577490        125616           21.75%             2 /  1 / 53
   M7             1055613        393082           37.24%             1 /  2 / 88
   Total          3039704       1142542           37.59%             4 /  4 / 143

.. table:: Top at global route, R17 and trial TP5

   ====================================  ================  ================
   Figure                                R17               TP5
   ====================================  ================  ================
   descriptor stages                     in their strips   as placed
   global route overflow                 2,984             143
   global route demand                   1,362,271         1,142,542
   hold endpoints before repair (tree)   1,733             2,400
   hold buffers inserted at the tree     454               678
   setup after global route              -166.9 ps         -212.7 ps
   hold after global route               -16.3 ps          -72.9 ps
   ====================================  ================  ================

The station placement of TP4 is therefore the cause of R17's overflow, and
the placer's own placement of the stages costs hold at the local trees,
which TP4 was made to remove. The next round keeps the stages out of the
strips' congested parts, for instance the north stages in their strip and
the south stages beside the expansion partition, and judges that at
global route.
