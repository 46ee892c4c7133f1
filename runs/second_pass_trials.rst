.. ===========================================================================
.. second_pass_trials.rst : trials that set the second pass
.. ===========================================================================

=========================
Second-pass trials
=========================

The trials below were run on copies of first-pass databases, in build
folders of their own, while the partitions were rebuilt from a clean
folder. Each judges one change at the stage where its effect shows: the
top's drop on the placed top, the slice macro orientation at a short global
route of the placed slice, and the expansion tree at the project's global
route step. Their changes are in the commit that adds this record, apart
from the slice orientation, which was not taken.

1 The top's static drop
=======================

1.1 The analyzer's partition model
----------------------------------

The first-pass sign-off run of the top (S5) failed its drop item at 19.5%
on VDD and 17.2% on VSS, worst at the middle of ``u_expansion`` (103.566,
134.992). A copy of that analysis on the placed top of the first pass,
with the first-pass grid rebuilt, the bump feed points of the sign-off
configuration and the powers of the sign-off runs (43.13 mW a slice,
65.40 mW the expansion partition, 27.24 mW for the top's cells), gave
19.43% (trial IR1): the copy stands for the sign-off's item.

In the network that the analyzer writes (``write_pg_spice``), the
partition's terminal ``ITermNode_M1_103566_134992`` joins 13 nodes
``Node_M5_x_134992`` by 1 mOhm each, one on each VDD pin strap of the
partition at its middle row, and nothing else. The partition's 93 mA thus
enter the M5 pins at one row, 2.16 and 3.24 um from the nearest M6 straps
over 0.12 um of M5 (8.3 and 12.5 Ohm). With M8 and M9 made ideal the same
copy still gives 8.1%, of which the top's cells see 8.4 mV; the rest lies
between the M6 straps and the middle row. A partition draws its current
over its whole area, and its own sign-off run measures the drop below its
pins. The sign-off's top item therefore overstates the drop, and
``scripts/top_ir.py`` stands in for it (specification, section 12.4).

1.2 The script
--------------

``scripts/top_ir.py`` runs ``scripts/top_ir_network.tcl``: the analyzer on
the top with the partitions drawing nothing, its voltage file, and the
network that ``write_pg_spice`` writes before it stops with ``map::at``
part way through the sinks (a fault of this OpenROAD; without an analysis
first it stops at the first sink). The script then solves the network
itself, by conjugate gradients on one thread, with the feed points held at
the supply. It checks first that the top's cells alone give the
analyzer's drops: within 0.006 to 0.46 mV in every trial below. It then
spreads each partition's power over the M5 nodes that meet the top's M6
straps inside the partition and reports the worst drop at a top cell or
a partition pin.

It was seen to fail on bad inputs: a bump file with no feed points ("no
feed points"), a database that does not exist ("no database"), and the
first-pass grid (12.35%, over the 2.0% share).

1.3 Grid trials
---------------

Every trial rebuilds the top's grid on the placed top of the first pass
(``pdngen -ripup``, then the trial's grid), writes the feed points with
the project's bump script and runs the analyzer and the script. Figures
are the worst drop in percent of 0.7 V.

.. table:: Grid trials on the placed top

   =======  ============================================  =======  ================  ============  ============
   Trial    M6, M7 and M8/M9                              Bumps    Analyzer (VDD)    Script VDD    Script VSS
   =======  ============================================  =======  ================  ============  ============
   IR1      first pass: M7 at 10.8; M8, M9 1.6 at 21.6    4 x 5    19.43%            12.35%        9.34%
   IR2      M8, M9 2.0 at 6.0                             4 x 5    9.72%             3.09%         3.13%
   IR3      IR2 and M7 at 5.4                             4 x 5    8.77%             2.69%         2.93%
   IR4      as IR2                                        5 x 6    9.43%             2.19%         2.34%
   IR5      as IR3                                        5 x 6    8.47%             2.02%         1.81%
   IR6      IR3 and M6 0.544 wide                         5 x 6    8.26%             1.92%         1.69%
   IR7      as IR3                                        5 x 7    8.32%             1.56%         1.75%
   IR8      as IR2                                        5 x 7    9.25%             1.72%         2.06%
   IR9      as IR2                                        6 x 7    8.70%             1.63%         1.67%
   =======  ============================================  =======  ================  ============  ============

The ideal-M8/M9 copy of IR1 gave 8.12% in the analyzer. The worst points
of IR7 are a descriptor register of the south strip (VDD, 10.9 mV) and a
lane 0 stack register of the north strip (VSS, 12.2 mV): the strips, fed by
M6 and M7 only, and the die's east edge. The analyzer's figure falls little
below 8% whatever the grid, since its partition model adds about 40 mV
between the M6 straps and each partition's middle row.

IR7 was taken: the M8 and M9 straps as wide as the deck allows, M7 at
half the pitch, and 35 bumps at about 41 by 39 um. IR9 meets the share
with M7 unchanged, but needs a bump pitch of about 34 um; IR8 keeps both
and misses on VSS; IR6 widens M6, which the strips need for their
east-west wiring. The feed points in ``signoff/pilica_ilm_bumps.toml`` were
written by the bump script from the IR7 database, whose M9 straps are
those of the top's floorplan with the new grid. The grid has not yet been
through the top's routing, where M7 now holds 20% power straps against
10% before.

2 Slice macro orientation
=========================

The slice's overflow lies over the macro columns, on nets whose pins stand
deep in a macro row (record, first pass). The fakeram pins run up the
macro's edge: read data from 0.05 to 18.2 um, write data from 19.1 to
37.2 um, address, enables and clock from 38.2 to 41.7 um. In the first
pass both rows stand upright, so the south row's read data face the south
edge, the farthest from the corridor. Two trials flipped macros about the
horizontal axis (MX for R0, R180 for MY), 0.024 um higher or lower so
that the M4 pins stay on their tracks, and were routed by the one-thread
global route of the first-pass analysis (40 iterations, 10% reserve, no
SDC) on the placed slice.

.. table:: Slice orientation trials (placed slice)

   =====  ==========================================  ========  =========================  ==============
   Trial  Change                                      Overflow  M2 / M3 / M4 / M5          Wire (um)
   =====  ==========================================  ========  =========================  ==============
   0a     first pass (earlier analysis)               657       251 / 304 / 34 / 68        117,846
   O1     south row flipped: both read groups at the   2,179     1,177 / 755 / 127 / 120    126,121
          corridor
   O2     both rows flipped: south read data at the    653       331 / 136 / 114 / 72       122,516
          corridor, north read data at the band
   =====  ==========================================  ========  =========================  ==============

O1 puts both rows' read data and their stage 6 registers at the corridor,
which then carries all the read paths and overflows. O2 equals the first
pass. Neither was taken. The orientation checks of the flow and of the
floorplan script (R0 or MY) were widened for the trials only.

3 Slice hold buffers
====================

The slice's tree database holds 1,833 hold buffers, 1,488 of them in the
north band, 197 in the channel and 135 in the east strip (count by region
of ``4_cts.odb``). The repair log of the tree stage starts at -108.9 ps
and 2,180 endpoints; its first 600 buffers go to the D pins of
``s2_stack`` and ``s2_handle``, which take the header inputs, then to the
fakeram address and write-data pins and to the scan-in pins of
``s7_slot``. The header inputs carry the crossing's minimum input delay of
-33 ps (specification, section 13.3), an estimate made before the trees
existed. With the built trees the port skew of the top's launching
registers is 48.7 ps (run S5) against the 15 ps of that estimate, so the
figure would fall further. The hold buffers take about a fifth of the
band's cells, which pushes slot-pipeline registers into the channel and
the east strip and adds crossings of the column. This is a finding for
the slice floorplan; it was not changed in this record.

3.1 Scan chains by clock arrival
--------------------------------

The chains are stitched by place before the tree exists, and about half of
their hops then capture on a later clock than they launch: 339 to 366 of
each slice chain's 700, 407 to 446 of each expansion chain's 847. Of the
slice's hold buffers, 550 drive a scan-in pin. ``flow/scripts/scan_reorder.tcl``
runs after the tree and its padding, before hold repair: every run of 12
neighbouring flops of a chain is put in order of falling clock arrival at
the fast corner, and the chain keeps its flops and its ends. Shift timing
has the 10 ns test period for the longer scan-in wires.

.. table:: Scan re-order trials (tree stage from the same placement)

   =====  ==============  ===========================  =============  ===========  ===========
   Trial  Level           Tree stage                   Late captures  Hold on SI   Hold share
   =====  ==============  ===========================  =============  ===========  ===========
   E1     ilm_slice       first pass                   1,403          550          9.75%
   D1     ilm_slice       chains re-ordered            237            310          9.37%
   C1     ilm_expansion   gate clusters (section 4)    5,118          not counted  11.89%
   F1     ilm_expansion   C1 and chains re-ordered     860            not counted  9.99%
   =====  ==============  ===========================  =============  ===========  ===========

"Late captures" counts the hops of all chains whose capture flop has the
later clock; "hold on SI" counts hold buffers whose first load is a scan-in
pin; the hold share is ``scripts/hold_buffers.tcl`` on the tree database.
The slice's hold buffers fall from 1,833 to 1,754, the expansion
partition's share to just inside its 10% limit. The one-thread global route of the
first-pass analysis gave 3,261 overflowed edges on D1's tree database and
3,120 on E1's (trial GD1): the re-order does not lower the slice's
overflow, and the rise lies within the shifts seen between netlist
changes. The re-order was taken for both partitions (``cts_post.tcl``). The rest of the slice's hold
buffers serve the header inputs (about 600) and the stage transfers of the
slot pipeline into ``s5_slot``, ``s7_slot``, ``read_slot`` and
``lkp_stack`` (about 450), which cross from one gated branch to the next.

3.2 Header-input hold in the flat design
----------------------------------------

Flat timing of the routed first pass at the fast corner (the inputs of run
FT2, with a probe added) gives the hold slack at the slices' header-input
registers: at least +70.1 ps on the 1,024 ``s2_stack`` D pins (median
+112.4 ps), +78.7 ps on ``s2_handle``, +77.5 ps on ``s2_depth`` and +76.6 ps
on ``s2_command``. The partition's own analysis of the same routed slice at FF (its netlist,
parasitics and functional SDC, probe on the D pins) gives these pins at
least +34.8 ps: hold repair left them above its 4 ps margin.

A second probe took the worst
hold slack of the paths through each crossing's ports:

.. table:: Flat hold through the crossings (routed first pass)

   ===========================  =========  ==========  ==========
   Crossing                     Endpoints  FF worst    SS worst
   ===========================  =========  ==========  ==========
   top to slice 0 (hdr_*)       295        +74.7 ps    +187.1 ps
   top to slice 1               295        +61.9 ps    +190.9 ps
   top to slice 2               295        +77.5 ps    +183.5 ps
   top to slice 3               295        +70.1 ps    +158.2 ps
   slice 0 to expansion (lkp*)  341        +112.1 ps   +242.7 ps
   slice 1 to expansion         341        +109.4 ps   +223.7 ps
   slice 2 to expansion         341        +107.2 ps   +230.2 ps
   slice 3 to expansion         341        +116.2 ps   +227.6 ps
   ===========================  =========  ==========  ==========

Endpoint by endpoint, the flat slack less the partition's own slack is
the data's arrival after the capturing partition's mean clock less the
budget's -33 ps. Its least value at FF is 27.1 ps in slice 1 (28.4, 35.0
and 40.5 ps in slices 3, 0 and 2) and 90.3 ps over the 1,372 stage 9
registers of the expansion partition. The header data thus arrive no
earlier than 6 ps before the capturing slice's mean clock, and the lookup
data no earlier than 57 ps after the expansion partition's. The -33 ps
budget holds for the header crossing with 27 ps to spare and is 90 ps
early for the lookup crossing, whose capture registers take hold buffers
they do not need. The lookup crossing now has a budget of its own,
+30 ps, which keeps the header crossing's 27 ps of spare
(``constraints/ilm_expansion.sdc``, specification, section 13.3). With it
the partition's own analysis of the routed first pass gives the stage 9 D
pins +39.8 ps at FF, where the -33 ps budget gave -23.2 ps. In the tree
stage of trial F1, 1,753 of the expansion partition's hold buffers end at
the D pins of ``s9_stack``, ``s9_handle`` and ``s9_next_hop``; most of them
should go in the next build. The header budget stays at -33 ps. The sign-off configuration of the partition
gives the lookup ports the same budget (``signoff/ilm_expansion.toml``),
without which its early run fails the written input delays.

4 Expansion tree clustering
===========================

The expansion tree's two leaf nets that cross the binding macro pair
(``clknet_leaf_1_clk``, ``clknet_leaf_4_clk``) are the clusters that the
tree builds for the 28 stage clock gates: up to 4 gates within 168 um
(CTS-0029), which joins gates of lanes 0 and 1 with gates of lanes 2 and
3. Trial C1 rebuilt the tree from the first-pass placement with
``-macro_clustering_max_diameter 30`` and ran the project's global route
step on two threads.

.. table:: Expansion tree trial

   =====  =====================================  ===========  ===========  ===========  ==============  ============
   Trial  Tree                                   Clock nets   Overflow     Setup (est)  Hold (est)      Latency
                                                 across pair
   =====  =====================================  ===========  ===========  ===========  ==============  ============
   G3     first pass                             6            118          -28.2 ps     -35.1 ps        352.3 ps
   C1     gate clusters within 30 um             4            0            -22.6 ps     -40.8 ps        363.7 ps
   =====  =====================================  ===========  ===========  ===========  ==============  ============

"Across pair" counts clock nets with pins on both sides of the pair's x
span; the four left in C1 are trunk nets of the tree, which global route
now takes round the macros. C1 was taken (``CTS_ARGS`` of the expansion
configuration). Its mean latency stays within 10 ps of the 360 ps target.

4.1 Repair on the global route
------------------------------

With no overflow left, the expansion partition can take the stock route
step's repair, which the project's route step skipped (it was written for
levels whose route overflows, where the stock step's incremental passes
stop). With ``ILM_GRT_REPAIR=1`` the project's step now runs design-rule
repair, setup and hold repair on the global route's parasitics, each
followed by legal placement and an incremental route. Trial F2 ran it on
the tree database of F1 (two threads).

.. table:: Expansion route repair trial (estimated parasitics)

   =====  ==================  ===========  ===========  ==================================
   Trial  Step                Setup        Hold         Route
   =====  ==================  ===========  ===========  ==================================
   F1     global route        -40.5 ps     -40.6 ps     overflow 0
   F2     and repair          -10.6 ps     -35.8 ps     both incremental routes without error
   =====  ==================  ===========  ===========  ==================================

Setup repair reached +0.05 ps on 158 endpoints; hold repair then stopped at
-35.8 ps (``RSZ-0064``) on scan-in pins of ``s12_handle``, whose shift paths
the flow times at the functional period. The repair was taken for the
expansion partition (``ILM_GRT_REPAIR`` in its configuration); the slice
and the top keep the plain step while their routes overflow.

