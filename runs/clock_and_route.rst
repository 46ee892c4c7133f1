.. ===========================================================================
.. clock_and_route.rst : first clock trees and global routes of the partitions
.. ===========================================================================

==========================================
Record: first partition trees and routes
==========================================

1 First trees (runs T1 and T2)
==============================

The first tree of the slice was built by the flow's tree builder alone,
with the RTL's ICGx1 clock gates and the fakeram clock pins on the clock
net. Its register arrivals at the slow corner spread from 172 to 387 ps.
The gated branches' means lay between 286 and 331 ps, and the gates
themselves were clocked between 134 and 195 ps, because the tree builder
balances gated against free branches only coarsely. Hold repair then found
2,543 endpoints and stopped at the buffer limit (RSZ-0060). The expansion
partition, with 28 gates, reached 396 ps of mean latency and 7,686 hold
endpoints.

.. table:: Slice tree, slow corner, before repair

   =========================================  ==============  ==============
   Change                                     Branch means    All registers
   =========================================  ==============  ==============
   T1: stock tree, ICGx1                      286 to 331 ps   172 to 387 ps
   T2: gates sized to ICGx4                   258 to 319 ps   178 to 341 ps
   T2 with branch balancing                   258 to 278 ps   not measured
   =========================================  ==============  ==============

The clock hooks now size the gates to ICGx4 before the tree, buffer each
fakeram clock pin from the nearest leaf of the ungated tree, delay every
branch that is more than 16 ps early at its root, and pad the tree at the
clock pin to the common target (specification, section 11.1). The
expansion partition's balanced tree came to 358 ps, which set the common
target at 360 ps.

2 First global routes (runs G1 and G2)
======================================

Both partitions overflowed in global routing after the tree, and the
router's extra iterations did not converge (slice from 9,196 to 16,017
overflowed edges over 25 iterations, expansion from 58,773 to 50,823). A
short route of each tree database gave the layers below.

.. table:: Global route overflow after the tree, by layer

   ==============  ======  ======  =====  ======  ======
   Level           M2      M3      M4     M5      Total
   ==============  ======  ======  =====  ======  ======
   ilm_slice       6,109   1,032   1,708  302     9,151
   ilm_expansion   6,149   65,363  749    12,542  84,803
   ==============  ======  ======  =====  ======  ======

In the expansion partition the cause was the result pins. All 1,292 were
on the south edge, so the 646 results of the two northern lanes crossed
the lower half north to south, where M3 is blocked over the macros. The
results now leave on their lane's edge, between its lookup pins, and a
short route of the new placement overflowed on 122 edges (M2 116, M3 6)
after two iterations.

In the slice, 170 nets join the channel between the node copies to the east
strip below the north band, 58 of them scan connections. Over a macro only
M5 is free, and it runs north to south, so these nets had no east-west
path. Corridors of free rows below the macros (2.18 um) and between the
macro rows (3.36 um) brought the short route of the placement to 6,241
edges, and a full route to 6,502 (1,882 with a layer adjustment of 0.10):
not enough.

3 Partition trees at the common target (runs T3 and T4)
========================================================

With the corridor floorplan, the clock hooks of section 11.1 gave the trees
below (slow corner, from the flow's log of the tree step). The last root
pad of the expansion partition was sized for the target and still landed
8 ps short, since one buffer adds about 20 ps.

.. table:: Partition trees after padding and repair

   ==============  ============  ============  ============  ============  =============
   Level           Mean before   Root pads     Mean after    Hold buffers  Utilization
   ==============  ============  ============  ============  ============  =============
   ilm_slice       298.1 ps      4             361.4 ps      9.75%         56.39%
   ilm_expansion   329.6 ps      2             352.3 ps      12.65%        58.76%
   ==============  ============  ============  ============  ============  =============

Hold buffers and utilization are from ``scripts/hold_buffers.tcl`` and
``scripts/utilization.tcl`` on ``4_cts.odb``. The expansion partition is
over the 10% limit, and both partitions are over their utilization windows
(52% and 54%, each within 2 points) before routing. Repair used HB4xp67
for almost every hold buffer (1,782 of 1,833 in the slice, 7,961 of 7,962
in the expansion partition). The crossing inputs, the fakeram inputs and
the scan paths all need hold delay, and the scan chains are stitched by
location without regard to the leaves of the tree.

4 Global and detailed routes of the first pass (runs G3 and R1)
===============================================================

The stock global-route step failed on both partitions even with
``-allow_congestion`` in its first pass, because its later incremental
passes refuse a route with overflow (GRT-0116 after power recovery,
GRT-0232 after repair). The levels with an overflow therefore take the
project's own global-route step (``flow/scripts/global_route_open.tcl``),
which routes once, keeps the overflow and writes the stock step's results.
Timing is then repaired after the tree only.

.. table:: Global route of the first pass

   ==============  ========  =============================================
   Level           Overflow  Cause
   ==============  ========  =============================================
   ilm_slice       2,978     east-west nets over the macro rows
   ilm_expansion   118       two leaf nets of the tree builder that join
                             registers on both sides of a macro pair
   ==============  ========  =============================================

Detailed routing was started on both partitions with at most 20 iterations.
The expansion partition went from 10,087 violations after the first
iteration to 21 after the thirteenth, and ended with 67 shorts: 48 on the
two clock leaf nets that cross the macro pair (visible as the two
east-west lines over the macros in the routed picture), 12 on VDD and 7 at
the lane 0 macro. Its fill, extraction and GDS followed. The slice still had
1,700 violations after five iterations when this pass was stopped.

.. figure:: ../doc/pictures/ilm_expansion_routed.png

   The routed expansion partition (run R1).

The scan shift simulation on the routed expansion partition
(``make scan-shift-ilm_expansion`` on ``6_final.odb``) shifted every one of
its 12 chains (836 to 847 flops) with no wrong bit. Its hold-buffer share
stayed at 12.65% and its utilization at 58.76%, since no repair ran after
the tree.

5 Top on placed partition views (run H2)
========================================

The top was placed, given its H-tree and routed globally on views of the
placed partitions, to try the top's flow while the partitions were routed.
These views have an ideal clock inside, so the partitions' outputs launch
360 ps before the top's registers see the clock, and hold repair inserted
6,542 buffers. Its figures are of no use for closure. The global route
overflowed on 82,062 edges after five iterations and 8,453 after twenty,
and was stopped in a second round. Of those 8,453, 5,345 were east-west,
most of them in the north strip above the east column (x 120 to 180 um),
where the headers of lanes 2 and 3 and the descriptor bus enter, since
only M6 and M7 are free over the partitions.

6 Flat timing after the trees (run FT1)
=======================================

Flat timing was run on the tree databases of every level (``4_cts.odb``,
the top's from run H2) with estimated wire parasitics, through
``make flat-views TARGETS_VIEW_STAGE=4_cts`` and ``make flat-timing``. It
measures the whole clock path, H-tree and partition trees together, so its
latency figures stand even though the top's own repair ran on placed
partition views. The mean register latency of the four slices agreed to
0.1 ps, which has not been checked further.

.. table:: Register clock arrival across the hierarchy (ps)

   ============  =========  ==========  ==========  ==========  ==========
   Instance      Registers  Mean (SS)   Max (SS)    Mean (FF)   Max (FF)
   ============  =========  ==========  ==========  ==========  ==========
   top           4,535      445.2       489.3       277.3       318.9
   each slice    2,813      439.6       464.8       270.0       306.2
   u_expansion   10,153     433.3       460.3       269.1       292.4
   ============  =========  ==========  ==========  ==========  ==========

The skew across the hierarchy is 84.4 ps at SS and 73.6 ps at FF, against
100 ps, and the insertion delay 489.3 ps, against 595 ps. Setup failed on
17 endpoints down to -146.0 ps. The ten worst are scan-in pins, timed in
func from the ``scan_in`` ports with the header budget and from the ends
of the partitions' chains, although ``scan_en`` is held at 0 there. Hold
failed by at most 1.6 ps at SS and 2.6 ps at FF (27 endpoints, scan-in pins
of the top's south strip). Twenty drivers lacked parasitics, which fails
the script on its own. The figures are not sign-off figures: the wires are
estimated, and the partitions are not routed.
