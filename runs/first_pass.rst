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

4 Top detailed routing (run R4)
===============================

Detailed routing of the top from G6 began with the configuration's eight
passes on 8 threads. The first pass alone took about 30 minutes, so the run
was stopped and started again with passes 0 to 2 on 14 threads, which is
now the configuration's setting for the first pass. The three passes took
15, 16 and 6 minutes and left 13,293, 3,095 and 2,636 violations. Fill,
the final report and the GDS followed; the GDS holds the routed partitions'
layouts.

The first sign-off run of the top stopped at once: Yosys could not read
the final netlist, because the H-tree script had named each buffer's output
net after the buffer (``htree_centre_east`` as both a cell and a net). The
run then found the H-tree buffers' VDD and VSS pins on no net, since
``global_connect`` passes over dont_touch cells, and the ir check could not
count their current. A scripted stage on the filled database
(``make final-eco-LEVEL``: ``flow/scripts/unique_net_names.tcl`` and
``connect_supplies.tcl``) renamed the 20 nets to ``clknet_htree_*`` and tied
the supply pins, and the final report and GDS were written again. The
H-tree script now names its nets ``clknet_*`` and ties its buffers'
supplies itself, and the stage runs after every level's finish, where it
changes nothing on a clean database.

5 Sign-off runs and flat timing
===============================

Every level has one full ``signoff run``, on the layouts of runs R1, R3
and R4, listed below. Each miss stands in ``signoff/pending`` with its
figure and cause.

.. table:: Full sign-off runs of the first pass

   ======  ==============  =========  ==============  =====  =============================================
   Run     Level           Commit     Verdict         Pass   Not passed
   ======  ==============  =========  ==============  =====  =============================================
   S3      ilm_expansion   b1d5753    FAIL            21     record (a pending row left over, since
                                                             removed); open: routing, ir, lvs, slack,
                                                             clocks, electrical
   S6      ilm_expansion   bde11b3    OPEN            22     open: routing, ir, lvs, slack, clocks,
                                                             electrical
   S4      ilm_slice       8916e31    OPEN            21     open: routing, ir, drc, lvs, slack, clocks,
                                                             electrical
   S5      pilica_ilm      83241bd    FAIL            20     macros, routing, ir, drc, lvs, slack, clocks,
                                                             electrical, levels
   ======  ==============  =========  ==============  =====  =============================================

Flat timing (run FT2, ``make flat-timing`` at 83241bd) read every level's
final netlist and extracted SPEF, the partitions' by ``read_spef -path`` for
each instance, with propagated clocks. Both corners fail, and the worst
paths lie inside the slices, where the s7 stage's gated branch reaches its
leaf buffers with 0.56 ns of slew on wires detoured round the overflow.

.. table:: Flat timing of the routed levels (run FT2)

   ==========================  ===============  ===============
   Figure                      SS               FF
   ==========================  ===============  ===============
   setup WNS                   -300.0 ps        +55.4 ps
   setup failing endpoints     1,329            0
   hold WNS                    -193.2 ps        -211.4 ps
   hold failing endpoints      1,875            3,325
   skew across the hierarchy   279.7 ps         259.9 ps
   largest insertion delay     752.9 ps         559.9 ps
   ==========================  ===============  ===============

The register arrivals by level at SS are given below, from the same run.

.. code-block:: text

     top            4535 registers  min  491.2  mean  537.1  max  589.8  skew  98.6
     u_slice0       2813 registers  min  531.1  mean  587.4  max  752.9  skew 221.9
     u_expansion   10153 registers  min  473.2  mean  495.0  max  527.9  skew  54.7

6 The top's sign-off run (S5)
=============================

The top's run took about 40 minutes, most of it in drc (114 of the die's 567
windows) and lvs. Its main misses are given below, as the run printed them.

.. code-block:: text

   FAIL  macros    lef/ilm_slice: 11 differences from the LEF that the layout was made with
   FAIL  slack     setup/func/SS: -0.2222 ns, u_north.slot_valid[0]$_SDFF_PN0_/QN to
                   u_north.g_lane[1].stack[139]$_DFF_P_/D; 225 of 11651 endpoints miss
   FAIL  slack     hold/func/FF: -0.032373 ns; 806 of 11650 endpoints miss
   FAIL  ir        drop/VDD: 19.48 % (at most 2), 136 mV at u_expansion (103.566, 134.992)
   FAIL  lvs       shorts: 155 shorts
   FAIL  levels    ilm_expansion: build/signoff/ilm_expansion/report.json says FAIL
                   ilm_slice: build/signoff/ilm_slice/report.json says OPEN [open]

The macros miss comes from the shortcut of this pass: the top was built on
the slice's tree-stage LEF, whose obstructions begin at y 0.247 um, while
the routed slice has a shape down to y 0.031 um. The levels miss follows
from the expansion run S3, which failed only on a pending row left over
from S1. After the expansion partition's run S6 (SIGNOFF OPEN), the top's
levels check alone (run L1) is open, as both partition runs are.

7 Target scripts on the routed levels
=====================================

The checks of ``make targets`` and ``make checks`` ran one by one at
83241bd on the final databases, with S3, S4 and S5 for the IR share. Every
check ran. The SLVT share, the tap spread, the simulations and the top's
floorplan check pass, and the others fail.

.. table:: Target scripts on the routed levels

   ==============================  ==========================================  ======
   Check                           Result                                      Verdict
   ==============================  ==========================================  ======
   hold buffers, ilm_slice         9.75% of 1,904.0 um2                        pass
   hold buffers, ilm_expansion     12.65% of 6,425.6 um2                       fail
   hold buffers, pilica_ilm        9.57% of its own 3,078.7 um2; 10.80% of     fail
                                   the whole block
   SLVT share                      12.7%, 4.4% and 2.0% of the cells, limit    pass
                                   32%
   tap spread                      17.5 ps (SS), 15.9 ps (FF), limit 20 ps     pass
   IR share                        VDD 1.010% + 19.480%, VSS 1.023% +          fail
                                   17.199%, limit 2.5%
   flat timing                     section 5                                   fail
   utilization, routed             ilm_slice 56.39%, ilm_expansion 58.76%      fail
   four-state, scan shift          pass; all 34 chains (run V2)                pass
   ==============================  ==========================================  ======
