.. ===========================================================================
.. first_pass.rst : the slice and the top to GDS, and the first sign-off runs
.. ===========================================================================

==============================================
Record: the slice and the top to GDS
==============================================

1 Slice detailed routing (run R3)
=================================

Detailed routing of the slice restarted from its global route of run G3
(2,978 overflowed edges) with DETAILED_ROUTE_END_ITERATION = 10 on 10
threads, which gives eleven passes (the 0th to the 10th). The count of
violations went from 14,222 after the first pass to 1,700 after the 5th
and 1,310 after the 10th, falling by about 5% a pass from the 5th on. Each
pass took 8 to 10 minutes. The violations sit where the global route
overflowed: in the node channel between the macro columns and in the east
strip under the north band. Fill, the final report and the GDS followed,
and the partition's views were written from the routed database, one corner
a session.

.. table:: Slice detailed routing, violations after each pass (run R3)

   ====  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   Pass  0       1      2      3      4      5      6      7      8      9      10
   ====  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   R3    14,222  3,993  3,512  2,035  1,854  1,700  1,631  1,566  1,524  1,365  1,310
   ====  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

2 Top on views of the built partition trees (run H3)
====================================================

The top's first tree (run H2) used views of the placed partitions, whose
clock is ideal. Every arc from a partition's clock pin therefore lacked the
partition's 360 ps of insertion delay: partition outputs appeared 360 ps
early to the top's registers, which are clocked at the end of the common
latency, and hold repair inserted 6,542 buffers in the strips and channels.
The project's abstract step now also writes views of a partition's tree
database (``make abstract-cts-LEVEL``: propagated clock, wires estimated
from placement, one corner a session). With the slice's tree-stage views
and the routed expansion views, the top was placed and its tree built
again from the floorplan.

.. table:: Top tree on placed and on tree-stage partition views

   ==========================  ==============  ==============
   Figure                      H2 (placed)     H3 (tree)
   ==========================  ==============  ==============
   hold buffers                6,542           304
   tap spread, SS              134.7 ps        17.5 ps
   tap spread, FF              not measured    15.9 ps
   ==========================  ==============  ==============

The slice's tree-stage slow view has a clock-to-output of 517 ps on
``lkp_valid`` at the smallest load, the routed view 494 ps; the hold
requirement of ``hdr_valid`` is 204 ps and 208 ps. The top's tree was thus
balanced against a slice about 23 ps slower than the routed one.

3 Top global route (runs G4, G5 and G6)
=======================================

.. table:: Top global route after the tree, overflowed edges

   ======  ==========================================  ==========  ==========  ===========
   Run     Settings                                    5 iter.     10 iter.    Final
   ======  ==========================================  ==========  ==========  ===========
   G4      stock reserves, tree rules on               not read    9,884       6,368 at 20,
                                                                               then stopped
   G5      reserves 15% (M2-M5), 5% (M6-M7)            2,939       6,807       stopped
   G6      as G5, tree rules off                       1,217       919         442 at 15
   ======  ==========================================  ==========  ==========  ===========

In G4 most of the overflow lay east-west in the north strip above the east
column and north-south in the east channel. The strip is 12 um high, and
the top's own logic there has about 3,000 nets that run 21 um east-west on
average over x 120 to 180 um (measured on the tree database), more than
the strip's horizontal tracks hold. The east channel carries the results of
lanes 2 and 3 south (about 625 top nets cross it at y 220 to 240 um). Over
the partitions M6 and M7 carry only the top's crossing wires and the grid,
whose straps are blockages already, so G5 cut their capacity reserve to 5%
and that of M2 to M5 to 15% (``flow/scripts/grt_pre_top.tcl``).

After its extra iterations both G4 and G5 took the non-default rule off one
congested clock net (GRT-0273) and began all the extra iterations again,
which at this size would not end within the run. G6 takes the tree's
double-spacing rules off all 76 nets that carry one before routing, and
converged to 442 overflowed edges (M2 96, M4 102, M6 138, M7 104), almost
all of them in the north strip at x 140 to 160 um. The clock slew is judged
by sign-off on the routed wires. Global routing took 17 minutes. The
estimated slack after it was -254.0 ps (setup) and -35.0 ps (hold).
