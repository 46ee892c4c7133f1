.. ===========================================================================
.. closure_round2.rst : turned node macros, branch balance, ECO, top pins
.. ===========================================================================

=======================
Closure, second round
=======================

The runs below followed the closure rebuild (record, closure rebuild). The
trials ran in worktrees with build folders of their own, from the
synthesized netlists of the rebuild (commit 7e9077c, whose RTL is that of
every later commit at the partitions) and the committed flow scripts named
in each section, at two to seven threads. Runs R11 and R12 are the slice
built to GDS by ``make -f flow/flow.mk finish-ilm_slice`` from its
floorplan. Hold-buffer shares and utilization come from
``scripts/hold_buffers.tcl`` and ``scripts/utilization.tcl``.

1 Slice: turned lower node macros (trial SF12)
==============================================

In run R8 the slice's global route overflowed on 216 edges at the
corridor's mouth, north-south in the node channel (x 15 to 30, y 36 to
43 um). The nets named in its congestion report were the registered node
read data (``s6_node_a``, ``s6_node_b``), the bank select's gates, write
data and address buffers, and the raw read data of the upper macros
(``u_node_a1``, ``u_node_b1``). A fakeram's pins run up its pin edge as
read data (0.05 to 18.2 um), write data, address and controls. With every
node macro upright, the read data of the lower macros left at the bottom
of the channel and that of the upper macros just above the mouth, so the
bank select and the read registers stood in the lower channel: the upper
macros' read data ran down the channel, and the registered data ran back
up through the mouth into the corridor. Of the nets with pins in the
channel below y = 40 um and pins above it, 69 were driven by the upper
macros' read-data pins.

Trial SF12 turned node A's and node B's lower macros over (R180 and MX),
so that all four read-data groups leave within about 18 um of the mouth.
The turned pins lay half an M4 track off the grid (FLW-0940), so the
lower macros' origins moved up by 0.024 um and node A's upper macro by one
track. Global routing then ended without overflow::

   M2               93895         37529           39.97%             0 /  0 /  0
   M3              140258         77521           55.27%             0 /  0 /  0
   Total           436634        171594           39.30%             0 /  0 /  0

.. table:: Slice, upright and turned lower node macros

   ==================================  =================  =================
   Figure                              R8 (upright)       SF12 (turned)
   ==================================  =================  =================
   global route overflow               216                0
   nets across macro row 0 (y = 21)    470                379
   macro read data across row 0        146                86
   clock slack after global route      not measured       -23.4 ps
   hold buffers after the tree         7.25%              7.47%
   ==================================  =================  =================

2 Expansion partition: branch balance and scan runs (trial SE3)
===============================================================

The branch balancing of the rebuild chased the latest branch: a pad can
overshoot half a step, so each round found a new latest branch, and the
expansion partition's branch means climbed from 329 to 361 ps in seven
rounds before the step gave up (FLW-0934). Its hold repair after the tree
then met 7,068 violating endpoints and inserted 6,088 delay cells, 2,538
of them on scan-in pins. The re-order of each chain by clock arrival ran
in runs of 12 flops, and each hop between runs captured late by up to a
run's spread (72 such hops a chain). The lookup valid drives the stage-9
clock gate of each lane straight from its port, and with the pads behind
the gates that clock-gate check missed by 42.4 ps.

Trial SE3 balanced the branches to the latest mean before balancing, put
the pads ahead of the clock gates, and re-ordered the chains in runs of
32 flops (commit 60f094a). The balancing ended in three rounds.

.. table:: Expansion partition after the tree

   ==================================  =================  =================
   Figure                              R9 (rebuild)       SE3
   ==================================  =================  =================
   branch balancing rounds             7 (stopped)        3
   mean register latency               362.9 ps           351.7 ps
   late-capture scan hops a chain      71 to 72           27 to 28
   hold endpoints before repair        7,068              4,961
   hold buffers                        6,088, 9.94%       4,486, 7.52%
   clock-gate enable setup (stage 9)   -42.4 ps           +10.1 ps
   ==================================  =================  =================

3 Post-route ECO (trials EC2 and EC3)
=====================================

The ECO of the first closure trials (EC1) repaired on parasitics
estimated from an incremental global route. It was rewritten to repair on
parasitics extracted from the routed wires. Trial EC2 extracted them in
the ECO's own session, on the expansion partition's routed database of
run R9. Before the ECO it read setup -72.4 ps and hold -3.0 ps (the
sign-off, run S11, -58.6 and -13.5 ps), and the repair inserted 3 slew
buffers, swapped 19 cells to faster threshold flavours and inserted 195
hold buffers; 217 cells changed and 430 nets lost their wires. Its
detailed route then reported 523,903 violations at 40% of the first pass
and was stopped. In a separate session, extracting the routed slice of
run R8 halved its DEF (13.9 to 6.9 MB): the extractor rewrites the wires
of the database it reads. The extraction now runs in a session of its own
(``flow/scripts/eco_extract.tcl``), and the ECO reads its SPEF.

Trial EC3 repeated EC2 so. Its repair was the same; its detailed route
ended the first pass with 1,021 violations (the database held 1 before)
after 38 minutes at four threads, and the out-of-memory killer ended it in
the second pass, with another detailed route of 15 GB running beside it.
The router's first pass visits the whole partition, however few nets
lost their wires.

4 Top: north pins (trial TP1) and taps (trial TP2)
==================================================

In run R10, 111 of the top's 151 overflowed global-route edges lay
east-west in the north strip, over the east column. The north pins of the
five groups were spread evenly over the whole edge in the plan's field
order, so lane 2's pins (x 142 to 180 um) and lane 3's (x 180 to 217 um)
fed slices whose header pins run in the mirrored order over x 164 to
217 um: every wire of those lanes crossed the others of its lane. Trial
TP1 placed lanes 0 and 1 over the west column, the descriptor bus over the
expansion partition, and lanes 2 and 3 over the east column in the
mirrored field order (commit 83c2786), on the same netlist and partition
views. Its global route reported 2 overflowed edges (R10: 151), one of
them in the north strip.

.. table:: Top global route, overflowed edges in the congestion report

   ==================  =========  =========
   Iterations          R10        TP1
   ==================  =========  =========
   5                   643        205
   10                  458        41
   15 (final)          144        2
   ==================  =========  =========

The final layer report of both routes still counts about 330 units of
overflow after layer assignment (R10: 149 on M6 and 99 on M7; TP1: 82 on
M6 and 241 on M7, at most 3 on any edge).

At TP1's tree stage the taps spread over 25.7 ps at SS and 21.7 ps at FF,
the east column's taps about 15 ps after the west column's, since the
clock port stands on the west edge. Trial TP2 padded each early tap ahead
of its buffer and trimmed the pad by trial (commit 11287ff): the spread
fell to 10.9 ps at SS and 10.1 ps at FF. With the scan chains re-ordered
by clock arrival (commit e66bf22), the top's hold repair after the tree
inserted 3,465 delay cells against 4,292, 10.63% of its cell area. Most
sit on the descriptor stages' and the lane registers' D pins in the
north and south strips (about 2,900), where the local trees spread their
registers' arrivals over 42 to 83 ps. Setup after the tree was -159.4 ps
at SS, on the partitions' ``scan_en`` pins, which the flow's constraints
time within one functional period, and on lane 0's stack registers
(-91.6 ps), behind a delay cell of 114 ps that hold repair put on a
header input.

A third trial (TP3) built the local trees with ``-balance_levels`` and a
sink cluster diameter of 20 um. The north strip's trees spread less (31.5
and 28.3 ps against 42.6 and 44.8 ps at SS), but the south-west and
centre-west trees more (73.5 and 93.5 ps against 54.3 and 83.0 ps), and
hold repair inserted 3,623 delay cells (11.21%). It was not taken. Those
two trees hold the descriptor stages that span the die's width.

5 Slice to GDS (runs R11 and S12)
=================================

Run R11 built the slice from its floorplan to GDS on the turned lower
macros, the fixed balance target and runs of 32 (commit c228e37), with
repair on the global route and 20 detailed-route passes. Global routing
ended without overflow, with setup -1.1 ps and hold -16.5 ps estimated
after its repair. Detailed routing took 4,813 violations after the first
pass down to 4 after the twentieth (R8: 6,419 down to 265 after ten).

On parasitics extracted from the routed wires the slice read setup +5.3 ps
and hold -20.8 ps before its ECO. The ECO inserted 12 slew buffers and 109
hold buffers, and its route of 237 nets took 40 minutes. Extracted again,
the slice read setup -62.3 ps, with the new slew buffers' nets at up to
475 ps, and hold -11.6 ps. The repair does not know the wires that the
router gives a new net. The ECO's result was set aside by hand, the
router's database was finished to GDS, and the ECO now checks itself the
same way (commit 090e0d7).

Sign-off run S12 on that database (``signoff run signoff/ilm_slice.toml -j
4``) gave SIGNOFF FAIL, with 21 checks passed. It failed on the pending row
of a drc miss that no longer fails, and on the record, whose slack figures
are those of run S10. Its open items::

   fail setup/func/SS: -0.006069 ns (at least 0), hdr_stack[57] to
        s2_stack[57]$_DFF_P_/D; 12 of 6013 endpoints miss
   fail hold/func/FF: -0.012622 ns (at least 0), scan_in[2] to
        s2_stack[22]$_DFF_P_/SI; 45 of 6013 endpoints miss
   fail slew/func/SS: 77 pins over; worst s4_slot[300]$_DFF_P_/SI 0.3909 ns
   fail drop/VSS: 1.1456 % (at most 1), 8.02 mV at clkbuf_1_0__f_s5_clk
   fail rules/Short/M4: 2 ... inst:u_adjacency_b.u_macro and net1368 at
        50.782 91.968 um

.. table:: Slice, closure rebuild and second round

   ===========================  ==================  ==================
   Figure                       Rebuild (R8, S10)   Second round (R11,
                                                    S12)
   ===========================  ==================  ==================
   global route overflow        216                 0
   router violations            265                 4
   setup, SS                    -46.9 ps            -6.1 ps
   hold, FF                     -105.9 ps           -12.6 ps
   hold endpoints, FF           474                 45
   slew                         0.457 ns, 43 pins   0.391 ns, 77 pins
   lvs shorts                   19                  1
   drc                          fails               passes
   IR drop, VDD and VSS         1.12%, 1.03%        0.96%, 1.15%
   hold buffers (share)         7.25%               7.81%
   utilization                  53.61%              54.10%
   power                        42.61 mW            42.72 mW
   ===========================  ==================  ==================

The setup misses are header inputs behind the two delay cells (120 and
107 ps at SS) that hold repair put on each for the -21 ps budget: at FF
the stage-2 branch clocks 29 ps after the partition's mean, although the
branches are balanced at SS. The hold misses are the scan inputs' first
SI pins (the delay cells of commit 231984c address them), the adjacency
macro B's address inputs (-10.4 ps) and one stage transfer (-5.4 ps). The
VSS drop sits at the west end of the east strip's rows, where the rails
run 4.2 um from the adjacency macros' edge to the first strap and the
stage-5 and stage-6 clock buffers stand. The router's violations and the
short lie at the corner of adjacency macro B's pin edge next to its clock
pin.

Trial R13 rebuilt the slice with M5 straps at 2.7 um and a 20% margin on
slew and load in every repair before routing. Its global route overflowed
on 13 edges (the straps took 2.7% of the routing resource), and the
incremental route after repair had not ended after 25 minutes, so it was
stopped and the strap pitch went back to 5.4 um. The margin stays, not
yet measured.

6 Slice with the scan-input cells (runs R12 and S13)
====================================================

Run R12 built the slice again with the scan inputs' delay cells (commit
231984c). Global routing ended without overflow and detailed routing with 1
violation. On the flow's extraction the routed slice read setup -97.2 ps
and hold -7.1 ps. Its ECO first stopped when hold repair reached its
buffer limit (RSZ-0060); run again with that caught (commit 41e5fbf), it
swapped 96 cells to faster flavours and inserted 10 slew and 261 hold
buffers, and its route of 723 nets took 47 minutes::

   [INFO FLW-0956] ECO: setup -97.2 to -89.6 ps, hold -7.1 to 2.7 ps, slew violations 8 to 10
   [WARNING FLW-0957] The ECO made timing worse: the router's database stays

The check set the ECO aside for two more slew pins, although hold was met
and setup improved. Sign-off run S13 on the router's database gave SIGNOFF
FAIL on pending rows that no longer fail (the shorts, the drc rule) and on
the record, with 21 checks passed.

.. table:: Slice, runs S12 and S13

   ===========================  ==================  ==================
   Figure                       S12 (R11)           S13 (R12)
   ===========================  ==================  ==================
   setup, SS                    -6.1 ps, 12 ep.     -41.0 ps, 49 ep.
   hold, FF                     -12.6 ps, 45 ep.    -7.1 ps, 19 ep.
   slew                         77 pins             8 pins (SS only)
   router violations            4                   1
   lvs shorts                   1                   0
   drc                          passes              passes
   IR drop, VDD and VSS         0.96%, 1.15%        0.98%, 1.05%
   hold buffers (share)         7.81%               8.09%
   utilization                  54.10%              54.24%
   ===========================  ==================  ==================

The scan inputs' first SI pins no longer miss hold. The setup misses moved
from the header inputs to the stage transfer from ``read_slot`` to
``s7_slot``, and the flow's extraction read them 56 ps worse than the
sign-off's. The two placements differ only by the scan inputs' cells, so
the stage's slack varies by tens of ps from one placement to the next.
The expansion partition's ECO on trial SE3 stopped twice on a pin without
access point (DRT-1231 on ``u_lane2.res_stack[80]``), cleared the pin's
nets and routed again; it had not ended when this record was written.
