.. ===========================================================================
.. closure_trials.rst : slice floorplan, macro clocks and scan ends
.. ===========================================================================

=======================
Closure trials
=======================

The trials below were run from the committed netlists in worktrees with
build folders of their own, four threads each, through the tree and the
global route of the stock flow (``make -f flow/flow.mk grt-LEVEL``). The
global route was judged from its congestion reports after 20 and 40 of its
extra iterations; a route that still overflows then repeats them with the
clock nets' non-default rules taken off, and those repeats were not waited
for. Counts of hold buffers come from the tree database (cells named
``hold<N>``), since the flow's RSZ-0032 line counts only the last repair
pass.

1 Slice floorplan
=================

1.1 Where the first pass overflowed
-----------------------------------

Of the first-pass slice's nets, 147 had pins west of node B's column and
east of the adjacency column below the band. They were slot-pipeline
registers (``s4_slot`` to ``s7_slot``, 50 nets), placement buffers and the
logic between them: the placer had spread the slot pipeline over the band,
the channel and the east strip, and each stage transfer between the
channel and the strip crossed 25 um of macros, which have no east-west
track. The router's violations (1,310, run R3) lay on those crossings.

1.2 Trials
----------

.. table:: Slice floorplan trials

   =====  ========================================================  ==========================================
   Trial  Floorplan                                                 Result
   =====  ========================================================  ==========================================
   SF1    new outline 62.232 x 113.4 um, regions (several boxes)    global placement HPWL 186e6 against
          for header, node and slot registers                       58e6 without regions; stopped
   SF2    regions of one box each                                   GPL-0301: the placer blocks every region
                                                                    for the cells outside it, 253% left for
                                                                    the logic; regions dropped
   SF3    new outline, first-pass columns, corridor across all      overflow 1,680 after 20 iterations, 1,077
          three columns, lookup pins on 60 um                       of it north-south over node A, from cells
                                                                    in the corridor between node A's macros
   SF4    node A's macros abut; corridor over node B and the        overflow 108 after 20 iterations, 123
          adjacency pair only                                       after 40, in the channel at the
                                                                    corridor's mouth; taken
   SF5    SF4 with no corridor at all                               overflow 5,153 after 20 iterations, east-
                                                                    west over node B and the adjacency pair
   SF6    SF4, channel 9.90 um and strip 10.10 um, macro clocks     overflow 715 after 20 iterations, east-
          two levels up                                             west in the corridor; not taken
   SF7    SF6 with a corridor of 8.64 um                            overflow 526 after 20 iterations
   SF8    SF4 with macro clocks two levels up                       overflow 69 after 20 iterations; taken
   SF9    SF4 with macro clocks one level up                        overflow 161 after 20 iterations
   SF11   SF8 with a partial blockage of 40% over the corridor's    stopped in detailed placement (DPL-0033,
          mouth (16.9 to 30.0, 34 to 52 um), made with the macros   112 cells outside rows): the tap step
                                                                    cut the rows round the blockage; it is
                                                                    to be made after the tap cells
   SF10   SF8 with a corridor of 12.0 um (upper row of node B and   overflow 190 after 20 iterations, north-
          the adjacency pair 4.32 um higher), lookup pins 2.16 um   south in the channel at the corridor's
          higher                                                    mouth; not taken
   =====  ========================================================  ==========================================

SF4 with the macro clocks of SF8 is the floorplan of the specification
(section 10.3). Its remaining
overflow lies where the channel's vertical wiring enters the corridor, in
gcells of 24 tracks. The wider channel of SF6 and SF7 moved the overflow
into the corridor, which the narrower strip then fed more densely.

2 Macro clocks
==============

In the first pass each fakeram clock came from the nearest leaf of the
register tree through a BUFx4, so the macro clocked after its registers,
and hold repair put delay cells on the macro inputs, which need 50 ps of
hold at every corner. Taking the macro clock from the net two levels above
that leaf (SF6, tree stage) left 82 of the slice's 1,534 hold buffers at
the macro inputs. The remaining buffers sat at the header inputs (561,
``s2_stack`` and ``s2_handle``), at the slot-pipeline stage transfers
between gated branches (about 610, at ``s5_slot``, ``s6_slot``,
``read_slot`` and ``s7_slot``) and at scan inputs (about 200). The first
two are the crossing budgets and the branch balance of the closure plan.

.. table:: Slice hold buffers at the tree stage

   =====================  ==========  ======  =============
   Tree                   Buffers     Share   Utilization
   =====================  ==========  ======  =============
   first pass (R5)        1,833       9.75%   56.38%
   SF6                    1,534       8.31%   54.43%
   SF7                    1,315       7.22%   53.65%
   SF8                    1,224       6.76%   53.39%
   SF9                    1,328       7.28%   53.69%
   =====================  ==========  ======  =============

3 Expansion scan ends
=====================

With its scan pins moved to the west edge, the expansion partition first
stitched its chains as bands across the whole width (the top's scheme).
The global route then overflowed on 59 gcell edges, all on one scan hop
from lane 2's ``s11_stack[137]`` to lane 0's ``s12_word[109]``, over the
lane 0 macro pair (trial SE1). The chains now keep to the north or south
half and end on the rows between the macro pairs (section 10.7). With
that order and the macro clocks two levels up, the stock global route of
trial SE2 ended without overflow::

   Total          1254624        450939           35.94%             0 /  0 /  0

and its tree held 5,400 hold buffers, 8.92% of the cell area (12.65% in the
first pass, run R6), at 53.49% utilization.

4 Post-route ECO
================

``flow/scripts/eco_route.tcl`` repairs a routed database between detailed
routing and the filler step: it estimates parasitics on an incremental
global route, runs ``repair_design`` and the setup and hold repairs at 5%
of buffers each, keeps every unchanged cell locked through legalization,
removes the wires of the nets on added, resized or moved cells, and routes
them again. It was tried on the first pass's routed expansion partition
(run R6's ``5_2_route.odb``) at two threads (trial EC1)::

   [INFO FLW-0950] Before the ECO
   worst slack max -35.77
   worst slack min -30.13
   final |      99 |     304 |        0 |      0 |     0 |    -0.1% |    0.016 | ...
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0951] 1106 cells changed, 2211 nets to route again

Setup repair reached +0.016 ns on the estimate with 303 threshold swaps
and 99 buffers removed. Hold repair stopped at -30.2 ps on scan-in pins
after one buffer. The detailed route that followed took 56 minutes for
90% of its first pass and had 1,747 violations there, so the trial was
stopped: the router works over the whole block, however few nets lost
their wires. Two changes followed: a swap between threshold flavours no
longer counts as a change (303 of the 1,106 cells), and the stage is not
part of ``finish`` until its route is shown to converge. The hold misses on
scan-in pins need their own look before an ECO takes them.
