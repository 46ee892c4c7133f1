.. ===========================================================================
.. physical.rst : floorplan, clock, power and timing budgets
.. ===========================================================================

10 Floorplan
============

10.1 Die and regions
--------------------

The top level is a die of 206.766 x 270.0 um with two columns of slices
on either side of the expansion partition. Slices 0 and 1 stand in the west
column in their own orientation, and slices 2 and 3 stand in the east column
mirrored about the vertical axis (MY), so that every slice faces the
expansion partition with its lookup edge. The north strip holds stage 1, the
configuration decoder and descriptor stages 1 and 2. The south strip holds
stage 16 and descriptor stages 3 and 4. Coordinates are in um from the
south-west corner of the die, and the regions are listed below.

.. table:: Regions of the die

   ==============  ==================  ==================  ===========
   Region          x                   y                   Orientation
   ==============  ==================  ==================  ===========
   die             0 to 206.766        0 to 270.0
   core            0.27 to 206.496     0.27 to 269.73
   south strip     0 to 206.766        0 to 12.0
   slice 1         0.288 to 59.4       12.0 to 129.99      R0
   slice 0         0.288 to 59.4       140.016 to 258.006  R0
   expansion       69.408 to 137.328   12.0 to 258.0       R0
   slice 3         147.36 to 206.472   12.0 to 129.99      MY
   slice 2         147.36 to 206.472   140.016 to 258.006  MY
   north strip     0 to 206.766        258.006 to 270.0
   ==============  ==================  ==================  ===========

The vertical channels between the columns are 10.008 and 10.032 um wide,
and the channel between the slice rows is 10.026 um high. They carry the
crossing wires, the clock taps and the top's reset and scan wiring. The
core is a whole number of sites wide and reaches past the mirrored slices'
east edge, which lies on the half pitch (section 10.6).

10.2 Partition outlines
-----------------------

Each partition outline is derived from its measured cell area, so that the
utilization of the routed database lands on its target. Utilization is the
placed standard-cell area, without fill, decap and tap cells, over the
core area less the macro outlines. The cell area grows after placement by the clock tree (about 1%)
and by hold repair of the fakeram inputs, the crossings and the scan paths
(about 7%). The outline therefore holds the placed area plus 8% at the
target utilization. This growth is an estimate until the trees and the hold
repair exist. The figures of the placed partitions are given below.

.. table:: Outline derivation

   ====================================  ============  ==============
   Figure                                ilm_slice     ilm_expansion
   ====================================  ============  ==============
   registers (all scan)                  2,813         10,153
   cell area after synthesis (um2)       1,286         4,254
   cell area after the scan swap (um2)   1,491         4,994
   placed cell area (um2)                1,619         5,374
   expected final cell area (um2)        1,748         5,804
   target utilization                    52%           54%
   core less macros (um2)                3,377         10,935
   placed utilization                    47.9%         49.1%
   expected final utilization            51.8%         53.1%
   outline (um)                          59.112 x      67.92 x
                                         117.99        246.0
   ====================================  ============  ==============

The core lies one row (0.27 um) inside the die at the north and south edges
and four sites (0.216 um) inside it at the east and west edges. The outer
rails then keep their vias, and no rail reaches the die edge as a pin.

The slice is narrower than the 74 x 118 um of the first plan, which would
have left it near 40% utilization. The expansion partition is wider than the
planned 58 x 246 um. It holds 10,153 registers, where the plan assumed about
half as many, and it needs 10,935 um2 beside its macros against the planned
8,650 um2. It therefore grows by 9.92 um in width. With the narrower slices
the die narrows from 226 to 206.766 um. It grows from 266 to 270 um in
height, because each strip is 12 um high, so that the stations of stages 1
and 16 and the four descriptor stages (about 2,300 registers in each strip)
stay in their strips and do not spill into the channels.

10.3 Slice
----------

The six macros of the slice stand in three columns of 84 um along its outer
(west) edge, with their pins facing logic. Node copy A faces node copy B
across one channel of cells. The adjacency pair stands back to back with
node B and faces the east strip, which also holds the lookup outputs. The
north band of 25.8 um above the columns takes the header inputs and most of
the window pipeline. The macros are placed as below (slice coordinates).

.. table:: Slice macros

   =====================  ===============  ==========  =======  ===========  ============
   Instance               Macro            x           y        Orientation  Pins face
   =====================  ===============  ==========  =======  ===========  ============
   u_node_a0.u_macro      fakeram_256x64   0.216       0.288    MY           channel
   u_node_a1.u_macro      fakeram_256x64   0.216       49.968   MY           channel
   u_node_b0.u_macro      fakeram_256x64   25.758      0.288    R0           channel
   u_node_b1.u_macro      fakeram_256x64   25.758      49.968   R0           channel
   u_adjacency_a.u_macro  fakeram7_256x32  42.478      0.288    MY           east strip
   u_adjacency_b.u_macro  fakeram7_256x32  42.478      49.968   MY           east strip
   =====================  ===============  ==========  =======  ===========  ============

The channel between the node copies is 8.82 um wide and the east strip
8.06 um, so every pin edge has at least 8 um of cells in front of it.

The partition routes on M2 to M5, and over a macro only M5 is free, which
runs north to south. About 170 nets join the channel to the east strip
below the north band (counted on the first tree database), and the first
global route with the macros stacked without a gap overflowed on 9,151
gcell edges, almost all of them east-west over the macros. The macro rows
therefore stand apart, with a corridor of full-width cell rows 7.68 um
tall between them. Two narrower corridors, of 2.18 um below the macros and
3.36 um between them, left 6,241 overflowed edges in a short route of the
placement, and the single corridor 3,669. The overflow that remains is a
listed miss of the slice floorplan.

10.4 Expansion partition
------------------------

The four binding macros stand back to back in the middle of the partition,
two in each half. The west pair faces slices 0 and 1, and the east pair
faces slices 2 and 3. Each macro is centred on the lookup pins of its own
lane, as listed below (partition coordinates).

.. table:: Expansion macros

   =========================  ===============  ==========  ========  ===========
   Instance                   Macro            x           y         Orientation
   =========================  ===============  ==========  ========  ===========
   u_lane0.u_binding.u_macro  fakeram_256x128  17.226      142.512   R0
   u_lane1.u_binding.u_macro  fakeram_256x128  17.226      19.488    R0
   u_lane2.u_binding.u_macro  fakeram_256x128  33.946      142.512   MY
   u_lane3.u_binding.u_macro  fakeram_256x128  33.946      19.488    MY
   =========================  ===============  ==========  ========  ===========

Each side keeps 17.0 um of cells in front of the pin edges.

10.5 Pins
---------

Every pin is placed by script on a routing track of its edge. Pins on the
north and south edges are on M5, and pins on the east and west edges on M4.
No M5 pin lies within 0.05 um of a supply strap. The edges are assigned as
below.

.. table:: Pin edges

   =============  ===========================================  ======  ===============================
   Level          Ports                                        Edge    Place on the edge
   =============  ===========================================  ======  ===============================
   ilm_slice      hdr_*                                        north   x 1 to 51.1, evenly spread
   ilm_slice      rst_n, scan_en, scan_in, scan_out            north   x 52.1 to 58.1, inner end
   ilm_slice      lkp_*                                        east    y 12 to 106, evenly spread
   ilm_slice      clk                                          east    y 59.004, mid-height
   ilm_expansion  lkp0_* and lkp1_*                            west    level with slices 0 and 1
   ilm_expansion  lkp2_* and lkp3_*                            east    level with slices 2 and 3
   ilm_expansion  clk                                          west    y 123.012, mid-height
   ilm_expansion  res0_* and res1_*                            west    between the lane's lkp pins
   ilm_expansion  res2_* and res3_*                            east    between the lane's lkp pins
   ilm_expansion  rst_n, scan_en, scan_in, scan_out            north   middle 16 um
   pilica_ilm     hdr0, hdr1, desc_in, hdr2, hdr3              north   in that order, west to east
   pilica_ilm     res0, res1, desc_out, res2, res3             south   in that order, west to east
   pilica_ilm     rst_n, scan_en, scan_in, clk, scan_out       west    row channel, y 130.5 to 139.5
   =============  ===========================================  ======  ===============================

The expansion partition places each lookup input at the height of the slice
pin that drives it, so the 343 wires of a lane cross the channel straight.
Within a lane the fields run north to south in the order valid, bind_valid,
kind, depth, strip, next_hop, handle, flags, bind_index, ttl, tc and stack,
each from its most significant bit. The results of a lane leave on the same
edge, one track between each pair of its lookup pins, and the top carries
them on M6 and M7 over the slices to its south strip. With all 1,292
results on the south edge, as first planned, the lanes of the north half
sent 646 of them through the lower half, and the first global route
overflowed on 84,803 gcell edges, most of them north-south on M3 and M5.
The top's west pins sit in the channel between the slice rows, since the
slices cover the rest of that edge.

10.6 Track alignment
--------------------

M4 tracks lie at y = 0.012 + 0.048k and M5 tracks at x = 0.012 + 0.048k at
every level, counted from the level's own origin. M3 tracks lie at
x = 0.009 + 0.036k. Every partition origin is a multiple of 0.048 um, and the
expansion origin (69.408 um) is also a multiple of 0.036 um, so that the
pins of an unmirrored partition land on the top's tracks.

A mirrored slice maps its local x to (east edge - x). Its M5 pins land on the
top's tracks only when the east edge is 0.024 um off the 0.048 um grid. The
slice width is therefore an odd multiple of 0.024 um (59.112 um = 2,463 x
0.024 um), which makes the slice's own M5 tracks symmetric. The mirrored
slices then have their origin at 147.36 um, on the grid, and their east
edge at 206.472 um, on the half pitch. An east edge on the full pitch would
put every north pin of a mirrored slice 0.024 um off the top's tracks.

Macro pins are on M4 at the west edge of each fakeram, 0.012 um above a
multiple of 0.048 um from the macro origin. Every macro therefore stands at a
y that is a multiple of 0.048 um.

10.7 Scan chains
----------------

Every flip-flop is swapped for its scan twin (DFFHQNx1 to SDFHx1, same drive
and threshold flavour) after the floorplan, with SE on ``scan_en``. After
global placement each chain takes an equal share of the level's flops. In a
partition a chain takes a column, runs south through its west half and back
north through its east half, so that both ends lie near the scan pins on
the north edge. At the top a chain takes a band, runs east and back west to
the scan pins on the west edge. Within each half the flops are visited as a
serpentine over strips four rows wide. The chains use the lowest scan_in and
scan_out bits of each level. The
tie cells that hold ``scan_out`` low in the RTL are removed as each output
is connected. No chain ends on the first stage of the reset synchronizer.
The resulting chains are listed below.

.. table:: Scan chains

   =============  ======  ======================  ====================
   Level          Chains  Flops per chain         Ports
   =============  ======  ======================  ====================
   ilm_slice      4       701 to 704              scan_in[3:0]
   ilm_expansion  12      836 to 847              scan_in[11:0]
   pilica_ilm     6       755 to 756              scan_in[5:0]
   =============  ======  ======================  ====================

SDFHx1 has only the inverted output QN, and each flop shifts QN into the SI
pin of the next. The chains therefore invert at every flop. A bit shifted in
through scan_in reaches flop i of a chain (counted from 1) inverted i - 1
times, and a captured value leaves scan_out inverted once for every flop
from its own to the end of the chain, itself included. Pattern generation
and the chain flush must apply these inversions.

11 Clock
========

The clock is ideal up to placement. Each partition has one clock pin on its
channel edge: the slice at mid-height of its east edge (y = 59.004 um), and
the expansion partition at mid-height of its west edge (y = 123.012 um). The
top's clock pin is in the channel between the slice rows on the west edge,
where the root buffer of the top tree is planned.

The insertion delay at any register is at most 595 ps at the slow corner.
It is split between the top's H-tree, from the clk port to the taps, and the
partition trees, from their clock pins to the registers. The partitions
share one target latency, the mean register clock arrival at the slow
corner, of 360 ps, which leaves 235 ps for the H-tree. Every partition tree
and every top local tree lands within 10 ps of the target, and tap arrivals
agree within 20 ps at both corners. The minimum input delay of section 13.3
depends on these figures and must be renewed from the built trees.

11.1 Partition trees
--------------------

Each partition tree is built by the flow's tree builder and then finished
by the project's clock hooks in four steps:

1. The clock gates are sized from the RTL's ICGx1 to ICGx4 (LVT) before the
   tree is built, since each gate drives the root of a tree over its whole
   stage.
2. The fakeram clock pins are taken off the clock net before the tree is
   built, so that the tree builder does not give them a macro tree of their
   own. Afterwards each pin gets a BUFx4 of its own, next to the macro,
   driven from the nearest leaf of the ungated register tree on the
   macro's pin side. The clock routes on M4 and M5, which have no east-west
   track over a macro, and a leaf across the macro left 116 overflowed
   edges in the expansion partition's first route.
3. The tree builder balances gated against ungated branches only coarsely.
   Each branch (every clock gate's subtree and the ungated tree) whose mean
   arrival is more than about one buffer delay (16 ps) below the latest
   branch's gets a BUFx2 at its root, until no branch is that early.
4. Buffers at the clock pin lengthen the whole tree until the mean register
   arrival at the slow corner is within 10 ps of the common target, and the
   last one is sized to come nearest. One buffer adds about 20 ps, so a
   tree can land up to 10 ps off.

The SDC is then read again against the built tree, and timing is repaired
with the kit's delay cells allowed for hold. Before the padding, the mean
arrival was 269 ps in the slice and 358 ps in the expansion partition,
which sets the common target.

11.2 Top H-tree
---------------

The top's clock is built by the H-tree script before the tree builder runs.
A root buffer next to the clk port drives an M6 trunk along the row channel
to one buffer in each vertical channel at y = 135.012 um. Each of these
drives M7 branches to level-2 points at the slices' clock-pin heights
(y = 199.02 and 71.004 um) and to a point at the middle of the far
channel, which serves the expansion tap and the row channels. Tap buffers
at these points drive the five partition clock pins and six local trees for
the top's own registers and clock gates, which are split among the taps by
location. Every path from the port to a tap has the same number of buffers.

The tree builder then builds only the local trees (its -clk_nets list holds
the six local tap nets and the twelve nets behind the top's clock gates),
and each local tree is padded at its root to the partitions' common target
of 360 ps. The H-tree cells are fixed and marked dont_touch, so that timing
repair leaves them alone. The router keeps a clock net that drives no
register on the layers set by ``set_routing_layers -clock``, which is M6 to
M7 at the top. There is no layer range for a single net, so the upper
levels of the local trees run on M6 and M7 as well. The tree script writes
the tap report (arrival of every tap at the slow and the fast corner) next
to the flow's reports.

The tree builder gives its root nets a non-default rule of double spacing.
At the top, 76 nets carry one. With an overflow left after its extra
iterations, the global router takes the rule off one congested clock net and
repeats all those iterations, which at the top's size does not end within a
run. The rules are therefore taken off every net before global routing
(``flow/scripts/grt_pre_top.tcl``); the clock slew on the routed wires is
judged by sign-off.

The clock gates are 7 in each slice, 28 in the expansion partition and 12 at
the top. With ``scan_en`` at 1 every gate is held open.

12 Power
========

12.1 Partitions
---------------

Each partition has M1 and M2 rails on every row and M5 straps across its
core. The M5 straps are also the partition's supply pins, to which the top
connects on M6. They cross every macro, where V4 vias land them on the
macro's M4 supply bars. The layers are given below.

.. table:: Partition grid

   =======  ==============  ===========  ==========  ==========  =======================
   Layer    Use             Width (um)   Pitch (um)  Offset      Connects to
   =======  ==============  ===========  ==========  ==========  =======================
   M1, M2   rails           0.018        0.54        0           each other, M5
   M5       straps, pins    0.12         5.4         1.35        M2, fakeram M4 bars
   =======  ==============  ===========  ==========  ==========  =======================

The VSS strap of each pair lies 0.072 um east of its VDD strap. Partitions
route on M2 to M5.

12.2 Top
--------

The top repeats the partition rails and M5 straps in its strips and
channels, where they stop at the partitions' obstructions. M6 crosses the
whole die and lands on the partitions' M5 pins. M7 and an M8 and M9 mesh
carry the supply to the top's pins on M9, which stand for the bump
positions. The top routes on M2 to M7. Its layers are given below.

.. table:: Top grid

   =======  ===========  ==========  ==========  ====================
   Layer    Width (um)   Pitch (um)  Offset      Cut pitch below (um)
   =======  ===========  ==========  ==========  ====================
   M1, M2   0.018        0.54        0
   M5       0.12         5.4         1.35
   M6       0.288        5.4         1.5
   M7       0.544        5.4         2.0         0.078
   M8       2.0          6.0         2.0
   M9       2.0          6.0         2.0         0.114
   =======  ===========  ==========  ==========  ====================

The first pass had M7 at a pitch of 10.8 um and M8 and M9 straps of 1.6 um
at 21.6 um, fed from 20 bumps; its top dropped 12.35% on VDD (section 12.4).
M8 and M9 are now as wide as the deck allows (2.0 um, spaced 1.0 um), M7
has twice the straps, and the bump array is denser (section 12.3). M6 and
the partitions' grids are unchanged, so the top's horizontal signal tracks
are unchanged, and M7 gives up a further tenth of its tracks.

The default via arrays between M6 and M7, and between M8 and M9, break the
deck's via spacing rules, hence the cut pitches. The platform gives M8 and
M9 no resistance, so a drop analysis must set their layer RC first
(8.4e-3 and 8.9e-3 ohm per square).

12.3 Bump array and drop budget
-------------------------------

The block is fed from a flip-chip bump array over the die. The bumps form
a checkerboard of 5 columns and 7 rows, alternately VDD and VSS (18 VDD and
17 VSS bumps), at a pitch of about 41 um across and 39 um up the die. The
first pass had 4 columns and 5 rows at about 52 and 54 um, which with the
grid of section 12.2 left the top's drop at 3.1% even with the densest M8
and M9 mesh of the deck. Each bump is a 16 um pad
centred on the M9 strap pair nearest to its place in the array, and feeds
the M9 strap of its own net at three points 5.3 um apart. These feed points
are the sign-off's power sources at the top. They are generated from the
top's grid by the bump script and must be renewed if the M9 straps move.

The static drop limit of 2.5% of the supply on each rail is shared between
the levels, since their drops add: 0.5% inside a partition, fed over its M5
pins, and 2.0% at the top, fed from the bumps. The SRAM power figures used
for the drop are 2 mW for each 256x64, 1.2 mW for each 256x32 and 3 mW for
each 256x128 macro.

12.4 Drop analysis of the top
-----------------------------

The drop analyzer that the sign-off runs on the top treats each partition
as one cell. In its network the partition's terminal joins the partition's
M5 pins by 1 mOhm links only where they cross the partition's middle row, so
the whole current of a partition enters there: 93 mA of the expansion
partition at 13 points, which the top's M6 straps reach over 2 to 3 um of
0.12 um M5. A partition draws its current over its whole area, so this
overstates the drop at the partition pins; on the first-pass grid the
analyzer gives 19.5% where the spread current gives 12.35%. The
sign-off's item therefore stays open, and ``scripts/top_ir.py`` (``make
check-top-ir``) stands in for it. The script runs the same analyzer on
the routed top with the partitions drawing nothing and the top's cells
their share of the power by area, and takes the analyzer's network. It
checks that its own solution reproduces the analyzer's drops on those
cells within 1 mV, then adds each partition's power (from the partition's
sign-off run) spread evenly over the points where its M5 pins meet the
top's M6 straps, and fails above 2.0% on either rail. The layer
resistances are the platform's, at each layer's minimum width, with M7's
for M8 and M9, as in the sign-off's run. The drop inside a partition below
its pins is the partition's own item (0.5%).

The grid and bump array above were chosen with this script on the placed
top of the first pass with the grid rebuilt (records, second-pass trials):
1.56% on VDD and 1.75% on VSS. They have not yet been routed.

13 Timing budgets
=================

13.1 Clock and variation
------------------------

Every level names its clock ``clk`` on the ``clk`` port and uses the figures
below, in ps.

.. table:: Clock

   ===========================  =========  =========
   Figure                       func       shift
   ===========================  =========  =========
   period                       888        10,000
   setup uncertainty            25         25
   hold uncertainty             8          8
   scan_en (case analysis)      0          1
   ===========================  =========  =========

Cells and nets carry a derate of 0.95 early and 1.05 late. The fakerams have
a typical view only and carry 0.90 and 1.10 on their cell delays.

The flow uses a third set of constraints with the functional period and
``scan_en`` left free, so that the shift paths get hold repair along with the
capture paths. Since ``scan_en`` changes only between cycles of the test
clock, it has no outside budget there.

13.2 Top ports
--------------

Port budgets count from the mean clock arrival at the top's registers. Every
input is driven by BUFx2_ASAP7_75t_R and every output has a load of 10 fF.
The budgets are given below in ps.

.. table:: Top port budgets

   =====================================  =========  =========  =========
   Ports                                  func max   shift max  min
   =====================================  =========  =========  =========
   hdrK_valid, _stack, _depth, _handle    400        4,000      0
   hdrK_ready                             400        4,000      0
   resK_*                                 450        4,000      0
   desc_in_*, desc_out_*                  480        4,000      0
   scan_in                                400        4,000      0
   scan_out                               450        4,000      0
   scan_en                                constant   constant
   =====================================  =========  =========  =========

``rst_n`` is asynchronous. Its path to the first stage of the reset
synchronizer is bounded at 400 ps with the clock latency ignored, and it
has no hold check. An input delay of 0 against ``clk`` only gives the port a
clock, so that the bounded path counts as constrained.

13.3 Partition crossings
------------------------

A crossing between two partitions gives each side 40% of the period, the
top's route 10%, and keeps 10% for the clock terms (tap spread, tree
tolerance and OCV on the unshared tree). A partition therefore sees 60% of
the period beyond each of its ports: 532.8 ps in func and 6,000 ps in shift,
as input and as output delay. The same budget serves the synchronous
``rst_n`` from the top's distribution register, and the scan ports, which
the top feeds from its own ports at 400 and 450 ps plus its route. Every
partition port is registered at the partition, so the budgets hold with
room in all four slice contexts. The mirrored slices have the same pin
heights and the same distance to the expansion partition as the unmirrored
ones, so one set of budgets serves all four.

Hold at a crossing is repaired inside the capturing partition. Its minimum
input delay is the earliest data arrival after the capturing partition's
mean clock, at the fast corner. The terms are listed below.

.. table:: Minimum input delay (estimate)

   =========================================================  ===========
   Term                                                       ps
   =========================================================  ===========
   launch clock-to-QN, SDFHx1 LVT at FF, 0.95 derate          +30
   tap spread of the top tree                                 -20
   tolerance between partition tree latencies                 -10
   port skew of the launching partition                       -15
   OCV on the unshared tree (5% of about 235 ps at FF)        -12
   flat against partition timing                              -6
   minimum input delay                                        -33
   =========================================================  ===========

The port skew and the unshared latency are targets until the trees exist.
The figure must then be derived again from the built trees' reports.

The first routed pass measured it. Endpoint by endpoint, flat timing at FF
less the capturing partition's own analysis gives the data's arrival after
that partition's mean clock, less the budget (records, second-pass
trials). The header data (top to slice) arrive no earlier than 6 ps
before the slice's mean clock, within the -33 ps budget with 27 ps to
spare. The lookup data (slice to expansion partition) arrive no earlier
than 57 ps after the expansion partition's mean clock. The lookup
crossing therefore has a budget of its own, +30 ps, which keeps the same
27 ps of spare. Against -33 ps, the tree stage of the second-pass trials
gave the D pins of the stage 9 registers about 1,750 of the partition's
hold buffers. Flat timing remains the check of both budgets. The
minimum output delay of a partition is 0, which its port registers meet by
their clock-to-output alone.

13.4 Exceptions
---------------

The constraints hold these exceptions only, each with its reason beside it.

.. table:: Exceptions

   ========================================  ==========  ==============================================
   Exception                                 Levels      Reason
   ========================================  ==========  ==============================================
   case analysis 0 on scan_en                all, func   functional capture, clock gates follow ENA
   case analysis 1 on scan_en                all, shift  shift path selected, clock gates open
   max delay 400 ps from rst_n, no latency   top         asynchronous input into the synchronizer
   no hold check from rst_n                  top         asynchronous input into the synchronizer
   ========================================  ==========  ==============================================

13.5 Partition views
--------------------

The top reads each partition through its views: one LEF for the outline,
pins and obstructions, and one Liberty view for each corner, each written in
a session that holds only that corner's libraries. The views are written
from the flow's constraints without driving cells, because the timing model
would otherwise fold the driver into every arc. Outputs that a tie cell
drives inside a partition (``lkp_flags[4]`` and ``lkp_strip[3:2]`` of the
slice) are marked as constants in the view, as they are in the flat
netlist.

Views of three stages exist. The final views come from the routed
partition with its extracted parasitics and a propagated clock, so that
every arc from the clock pin holds the partition's own insertion delay;
sign-off and flat timing read these. Views of the tree database
(``make abstract-cts-LEVEL``) have the built tree's latency with wires
estimated from placement, and let the top be placed and its tree built
while a partition is still in detailed routing; the slice's came out about
23 ps slower than its routed view. Views of a placed partition have an
ideal clock and no insertion delay. They must not be used for the top's
tree: partition outputs then appear 360 ps early, and the top's hold repair
inserted 6,542 buffers on them, against 304 with tree-stage views.

13.6 Threshold flavours
-----------------------

Synthesis maps for delay with LVT, RVT and SLVT cells. LVT is named first,
so the flip-flops and clock buffers are LVT. SLVT cells are held to 32% of
the cells of each level, and the flow stops after global placement when a
level exceeds that share. The shares after placement are given below.

.. table:: Threshold flavours after placement

   =============  =======  =======  =======
   Level          LVT      RVT      SLVT
   =============  =======  =======  =======
   ilm_slice      41.6%    43.3%    15.1%
   ilm_expansion  48.1%    46.7%    5.2%
   pilica_ilm     62.1%    36.1%    1.8%
   =============  =======  =======  =======
