.. ===========================================================================
.. physical.rst : floorplan, clock, power and timing budgets
.. ===========================================================================

10 Floorplan
============

10.1 Die and regions
--------------------

The top level is a die of 218.322 x 260.82 um (56,943 um2, 1:1.195) with
two columns of slices on either side of the expansion partition. Slices 0
and 1 stand in the west column in their own orientation, and slices 2 and 3
stand in the east column mirrored about the vertical axis (MY), so that
every slice faces the expansion partition with its lookup edge. The north
strip holds stage 1, the configuration decoder and descriptor stages 1 and
2. The south strip holds stage 16 and descriptor stages 3 and 4.
Coordinates are in um from the south-west corner of the die, and the
regions are listed below.

.. table:: Regions of the die

   ==============  ==================  ==================  ===========
   Region          x                   y                   Orientation
   ==============  ==================  ==================  ===========
   die             0 to 218.322        0 to 260.82
   core            0.27 to 218.052     0.27 to 260.55
   south strip     0 to 218.322        0 to 12.0
   slice 1         0.288 to 62.52      12.0 to 125.4       R0
   slice 0         0.288 to 62.52      135.408 to 248.808  R0
   expansion       72.576 to 145.728   12.0 to 248.808     R0
   slice 3         155.76 to 217.992   12.0 to 125.4       MY
   slice 2         155.76 to 217.992   135.408 to 248.808  MY
   north strip     0 to 218.322        248.808 to 260.82
   ==============  ==================  ==================  ===========

The vertical channels between the columns are 10.056 and 10.032 um wide,
and the channel between the slice rows is 10.008 um high. They carry the
crossing wires, the clock taps and the top's reset and scan wiring. The
strips are 12.0 and 12.012 um high. The core is a whole number of sites
wide and reaches past the mirrored slices' east edge, which lies on the
half pitch (section 10.6).

The first pass had a die of 206.766 x 270.0 um (1:1.31). The outline now
follows from the partitions' routed cell areas of the first pass
(section 10.2), 10 um channels and 12 um strips, and is wider and shorter,
which gives the slices and the strips more width.

10.2 Partition outlines
-----------------------

Each partition outline is derived from its expected final cell area, so
that the utilization of the routed database lands on its target.
Utilization is the placed standard-cell area, without fill, decap and tap
cells, over the core area less the macro outlines. The first pass routed
both partitions over their windows (56.39% and 58.76%, runs R3 and R1),
because hold repair added far more than the 7% reserved for it, most of it
at the fakeram inputs, the header inputs and the stage transfers between
gated branches. The macro clocks and the crossing budgets of sections 11.1
and 13.3 remove many of those buffers. On the new outlines the tree stage
of the closure trials (SF8 and SE2) measured the growth from placement to
the repaired tree at 14.1% in the slice and 16.5% in the expansion
partition, and the outlines hold that area at the target, within the die
area goal. The floorplan check allows 15% of growth before the tree.

.. table:: Outline derivation

   ====================================  ============  ==============
   Figure                                ilm_slice     ilm_expansion
   ====================================  ============  ==============
   registers (all scan)                  2,813         10,153
   routed cell area, first pass (um2)    1,904         6,425
   core less macros (um2)                3,461         11,563
   placed utilization (trials)           46.8%         45.9%
   utilization after the tree (trials)   53.4%         53.5%
   target utilization                    52%           54%
   outline (um)                          62.232 x      73.152 x
                                         113.4         236.808
   ====================================  ============  ==============

The core lies one row (0.27 um) inside the die at the north and south edges
and four sites (0.216 um) inside it at the east and west edges. The outer
rails then keep their vias, and no rail reaches the die edge as a pin.

10.3 Slice
----------

The slice is laid out along its data flow. Headers enter on the north edge
into a band of full-width rows, which holds stages 2 and 3, the
classification and the range registers. The slot pipeline (window, handle
and decisions, about 1,800 registers from stage 4 to the lookup outputs)
runs from the band down the east strip, which also holds the resolve logic
and the lookup registers, to the lookup pins at the middle of the east
edge. The six macros stand in three columns along the west edge. Node
copies A and B face each other across the node channel, which holds their
address, write-data and read-data registers. The adjacency pair stands
back to back with node B and faces the east strip, where its data meets
the resolve logic. The macros are placed as below (slice coordinates).

.. table:: Slice macros

   =====================  ===============  ==========  =======  ===========  ============
   Instance               Macro            x           y        Orientation  Pins face
   =====================  ===============  ==========  =======  ===========  ============
   u_node_a0.u_macro      fakeram_256x64   0.216       0.312    R180         channel
   u_node_a1.u_macro      fakeram_256x64   0.216       42.336   MY           channel
   u_node_b0.u_macro      fakeram_256x64   25.758      0.312    MX           channel
   u_node_b1.u_macro      fakeram_256x64   25.758      49.968   R0           channel
   u_adjacency_a.u_macro  fakeram7_256x32  42.478      0.288    MY           east strip
   u_adjacency_b.u_macro  fakeram7_256x32  42.478      49.968   MY           east strip
   =====================  ===============  ==========  =======  ===========  ============

A fakeram's pins run up its pin edge as read data, write data, address and
controls, from the bottom. The lower node macros are turned over, so that
the read data of all four node macros leaves within about 18 um of the
corridor's mouth, where the bank select and the read registers stand, and
only write data, addresses and controls run down the channel. With all
four node macros upright, the read data of the upper pair ran down the
channel to the bank select and back up to the mouth as registered data,
and global routing overflowed on 216 gcell edges at the mouth (run R8).
Turned over, the same netlist routed globally without overflow (trial
SF12). The turned origins lie half an M4 track above the upright ones, so
that the pins stay on the tracks, and node A's upper macro moves up by one
track. Node A's macros are then 0.024 um apart, a gap that holds no row or
track; closing it would put the upper macro's pins off their tracks.

The node channel is 8.82 um wide and the east strip 11.18 um, so every pin
edge has at least 8 um of cells in front of it. The band is 21.16 um deep
over node B, the adjacency pair and the strip, and 28.792 um over node A.

The partition routes on M2 to M5. Over a macro only M5 is free, and it runs
north to south, so east-west wiring crosses the macro columns only in the
band and in the corridor, a gap of full-width rows 7.656 um high between
node B's and the adjacency pair's macro rows. The corridor carries the node
read data, after the bank select, from the channel east to the slot
region. Node A's two macros stand together: cells between them could reach the rest
of the slice only over the macros on M5, and a first trial with a corridor
across node A as well left most of its overflow there (records, closure
trials).

The cuts below cross the whole slice. For each, the table gives the signal
nets with pins on both sides and the routing tracks that cross the line.
The raw count, kept for comparison with earlier tables, takes M2 and M4
where no macro covers the line for a north-south cut, and M3 where no
macro covers it and M5 along its whole length for an east-west cut. The
other columns count the tracks by region along the line. In the rows free
of macros (channel, corridor, band and east strip) the same layers cross,
less the tracks within their layer's spacing of an M2 rail or an M5 strap.
Over the macros only M5 crosses an east-west line, the straps take their
share there too, and only the tracks that run into rows on both sides of
the line can carry a net across (ends). Over node A, and over the whole
lower macro row at row 0, M5 runs from the line to the south edge without
meeting a row. The use is the nets against the reachable tracks, and the
last column also takes off the global router's 10% reserve on M2 to M5.
The straps are those of R12's plan, with the east strip's extra pair at
the strip's west end (it now stands 1.5 um further east), and the via stacks under them are not taken off. The
table is written by ``scripts/cut_table.tcl`` from the placed slice of run
R12 (commit 231984c).

.. table:: Slice cut lines

   ==============  ========  ====  ======  ====  ======  ======  ======  ======  ======  =====  ====  =======  ==========================================
   Cut             Line      Nets  Raw     Raw   Rows    Rows    Macros  Macros  Macros  Reach  Use   Use at   Largest classes of nets (by driver)
                                   tracks  use   tracks  left    M5      left    ends                 reserve
   ==============  ========  ====  ======  ====  ======  ======  ======  ======  ======  =====  ====  =======  ==========================================
   node A column   x = 8.5   206   1,365   15%   1,373   1,268   0       0       0       1,268  16%   18%      logic 163, header stages 43
   node B column   x = 34.0  653   1,365   48%   1,373   1,271   0       0       0       1,271  51%   57%      logic 373, macro read data 128, slot 71,
                                                                                                               node registers 44, header stages 30
   adjacency       x = 46.7  499   1,365   37%   1,374   1,272   0       0       0       1,272  39%   44%      logic 253, slot 109, macro read data 64,
                                                                                                               node registers 43, header stages 27
   macro row 1     y = 70.0  520   1,863   28%   995     946     870     790     472     1,418  37%   41%      logic 290, slot 108, macro read data 96
   macro row 0     y = 21.0  380   1,863   20%   995     946     870     790     0       946    40%   45%      logic 235, macro read data 86, adjacency 34
   ==============  ========  ====  ======  ====  ======  ======  ======  ======  ======  =====  ====  =======  ==========================================

Counted so, the east-west cuts use 37% and 40% of their reachable tracks,
not 28% and 20% of the raw ones: no M5 track over the lower macro row
reaches cells south of row 0, so its 380 nets share the 946 tracks of the
channel and the strip.

Against the upright lower macros (trial SF8's floorplan, placed in run
R8), macro row 0 was crossed by 379 nets in place of 470 in trial SF12's
placement, and by 86 macro read-data nets in place of 146.

The first pass had a corridor across all three columns, the slot pipeline
spread over the band, the channel and the strip, and its lookup pins over
94 um of the east edge. Its global route overflowed on 2,978 gcell edges,
nearly all east-west over node B and the adjacency pair, where slot
registers placed in the channel talked to the strip.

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
   u_lane0.u_binding.u_macro  fakeram_256x128  19.818      127.392   R0
   u_lane1.u_binding.u_macro  fakeram_256x128  19.818      4.032     R0
   u_lane2.u_binding.u_macro  fakeram_256x128  36.538      127.392   MY
   u_lane3.u_binding.u_macro  fakeram_256x128  36.538      4.032     MY
   =========================  ===============  ==========  ========  ===========

Each side keeps about 19.6 um of cells in front of the pin edges. The rows
between the two macro pairs (y 88.0 to 127.4) hold the partition's reset,
clock and scan pins on the west edge, and the scan chains end there.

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
   ilm_slice      hdr_*                                        north   x 1 to 54.2, evenly spread
   ilm_slice      rst_n, scan_en, scan_in, scan_out            north   x 55.2 to 61.2, inner end
   ilm_slice      lkp_*                                        east    y 16 to 76, evenly spread
   ilm_slice      clk                                          east    y 56.7, mid-height
   ilm_expansion  lkp0_* and lkp1_*                            west    level with slices 0 and 1
   ilm_expansion  lkp2_* and lkp3_*                            east    level with slices 2 and 3
   ilm_expansion  clk                                          west    y 118.428, mid-height
   ilm_expansion  res0_* and res1_*                            west    between the lane's lkp pins
   ilm_expansion  res2_* and res3_*                            east    between the lane's lkp pins
   ilm_expansion  rst_n, scan_en, scan_in, scan_out            west    y 113.9 to 122.9, row channel
   pilica_ilm     hdr0, hdr1, desc_in, hdr2, hdr3              north   in that order, over the columns they feed
   pilica_ilm     res0, res1, desc_out, res2, res3             south   in that order, west to east
   pilica_ilm     rst_n, scan_en, scan_in, clk, scan_out       west    row channel, y 125.9 to 134.9
   =============  ===========================================  ======  ===============================

The slice's lookup pins stand on 60 um of its east edge, centred on the
corridor where the slot region meets the node read data (section 10.3);
the first pass spread them over 94 um. The expansion partition places each
lookup input at the height of the slice pin that drives it, so the 343 wires of a lane cross the channel straight.
Within a lane the fields run north to south in the order valid, bind_valid,
kind, depth, strip, next_hop, handle, flags, bind_index, ttl, tc and stack,
each from its most significant bit. The results of a lane leave on the same
edge, one track between each pair of its lookup pins, and the top carries
them on M6 and M7 over the slices to its south strip. With all 1,292
results on the south edge, as first planned, the lanes of the north half
sent 646 of them through the lower half, and the first global route
overflowed on 84,803 gcell edges, most of them north-south on M3 and M5.
On the top's north edge each pair of lanes enters over the column of
slices that it feeds and the descriptor bus over the expansion partition.
The east column is mirrored, so lanes 2 and 3 take their fields in the
mirrored order. With the five groups spread over the whole edge in the
plan's field order, the wires of lanes 2 and 3 crossed over one another
on their way to the mirrored slices, and 111 of the 151 overflowed edges
of the top's global route lay east-west in the north strip (run R10).
With this order the same netlist and views left 2 (trial TP1). The top's
west pins sit in the channel between the slice rows, since the
slices cover the rest of that edge. The expansion partition's reset and scan pins face
the same row channel on its west edge, around its clock pin, so that the
top's scan route to them is straight and short; on its north edge, as
first placed, the route from the top's west pins missed setup on
``scan_out`` by 174 ps (run S9).

10.6 Track alignment
--------------------

M4 tracks lie at y = 0.012 + 0.048k and M5 tracks at x = 0.012 + 0.048k at
every level, counted from the level's own origin. M3 tracks lie at
x = 0.009 + 0.036k. Every partition origin is a multiple of 0.048 um, and the
expansion origin (72.576 um) is also a multiple of 0.036 um, so that the
pins of an unmirrored partition land on the top's tracks.

A mirrored slice maps its local x to (east edge - x). Its M5 pins land on the
top's tracks only when the east edge is 0.024 um off the 0.048 um grid. The
slice width is therefore an odd multiple of 0.024 um (62.232 um = 2,593 x
0.024 um), which makes the slice's own M5 tracks symmetric. The mirrored
slices then have their origin at 155.76 um, on the grid, and their east
edge at 217.992 um, on the half pitch. An east edge on the full pitch would
put every north pin of a mirrored slice 0.024 um off the top's tracks.

Macro pins are on M4 at the west edge of each fakeram, 0.012 um above a
multiple of 0.048 um from the macro origin. Every macro therefore stands at a
y that is a multiple of 0.048 um.

10.7 Scan chains
----------------

Every flip-flop is swapped for its scan twin (DFFHQNx1 to SDFHx1, same drive
and threshold flavour) after the floorplan, with SE on ``scan_en``. After
global placement each chain takes an equal share of the level's flops. In the
slice a chain takes a column, runs south through its west half and back
north through its east half, so that both ends lie near the scan pins on
the north edge. In the expansion partition, whose scan pins stand at
mid-height, each chain keeps to the north or the south half of the
partition: it runs away from the middle through its column's west half and
back through its east half, so that both ends lie on the middle rows,
between the macro rows, and no hop crosses a macro pair. Bands across the
whole width, tried first, sent scan hops over the macro pairs, which have
no east-west track. At the top a chain takes a band, runs east and back west to
the scan pins on the west edge. Within each half the flops are visited as a
serpentine over strips four rows wide. The chains use the lowest scan_in and
scan_out bits of each level. The
tie cells that hold ``scan_out`` low in the RTL are removed as each output
is connected. No chain ends on the first stage of the reset synchronizer.
After the tree is built, each run of 32 neighbouring flops of a chain is
put in order of falling clock arrival at the fast corner, so that inside
a run no hop captures later than it launches. Only a hop from one run to
the next can capture late, by up to the spread of the two runs' arrivals, and
each such hop takes two or three delay cells in hold repair. Runs of 12
left about 2,500 delay cells on the expansion partition's SI pins. The
resulting chains are listed below.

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
channel edge: the slice at mid-height of its east edge (y = 56.7 um), and
the expansion partition at mid-height of its west edge (y = 118.428 um). The
top's clock pin is in the channel between the slice rows on the west edge,
where the root buffer of the top tree is planned.

The skew target inside a partition is 10 ps between the mean arrivals of
its branches at the slow corner, with the registers of a branch as the
tree builder leaves them. The insertion delay at any register is at most
595 ps at the slow corner.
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
by the project's clock hooks in five steps:

1. The clock gates are sized from the RTL's ICGx1 to ICGx4 (LVT) before the
   tree is built, since each gate drives the root of a tree over its whole
   stage.
2. In the slice (``ILM_CENTER_TREE_BUFFERS``), every tree buffer that
   drives only other tree cells is moved to the middle of its loads'
   bounding box. In the expansion partition the move took 73 of 85
   buffers up to 72 um and its sign-off failed port skew (51.0 ps) and
   clock-pin slew (64.2 ps at TT), which passed without it (runs S16 and
   S18), so the partition keeps the tree builder's places. The tree builder left some of them at
   the edge of their loads' spread: in run R12 the slice's
   ``clkbuf_1_1__f_s6_clk`` stood at x 53.4 um and drove sixteen leaf
   buffers from x 20 to 60 um, and the routed wire to the farthest took
   128 ps, which launched the worst setup path of sign-off run S13 70 ps
   late. On run R12's placement the move took the s6 branch's spread from
   29.9 to 18.1 ps (wires estimated from placement) and the slice's setup
   after repair at global route from -21.9 to -4.8 ps (trial CT1).
3. The fakeram clock pins are taken off the clock net before the tree is
   built, so that the tree builder does not give them a macro tree of their
   own. Afterwards each pin gets a BUFx4 of its own, next to the macro,
   driven from the net two tree levels above the nearest leaf of the
   ungated register tree on the macro's pin side. The fakerams need 50 ps
   of hold on every input at every corner. Clocked from a leaf, as in the
   first pass, a macro's clock arrived after its registers', and hold
   repair put delay cells on every macro input. Two levels up, the macro clock arrives earlier than its
   registers', which gives the inputs their hold margin, while their setup
   paths run from a register straight to the pin and keep most of the
   period. The clock routes on M4 and M5, which have no east-west
   track over a macro, and a leaf across the macro left 116 overflowed
   edges in the expansion partition's first route.
4. The tree builder balances gated against ungated branches only coarsely.
   Each branch (every clock gate's subtree and the ungated tree) whose mean
   arrival is more than half a buffer delay (10 ps) below that of the
   latest branch before balancing gets a BUFx2 ahead of its clock gate,
   until no branch is that early. Consecutive pipeline stages sit on
   different gated branches, so the difference between their means is hold
   or setup margin at every stage transfer. The target stays fixed, since
   a pad may overshoot it by half a step: chasing the latest branch of each
   round, the expansion partition's means climbed from 329 to 361 ps in
   seven rounds, against three rounds to a fixed target (trial SE3). A pad
   ahead of the gate delays the gate's own clock as well, which gives the
   enable its share of the branch's delay. The lookup valid reaches the
   stage-9 clock gate of each lane straight from its port, and with the
   pads after the gates that check missed by 42 ps at the tree stage.
5. Buffers at the clock pin lengthen the whole tree until the mean register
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
to one buffer in each vertical channel at y = 130.404 um. Each of these
drives M7 branches to level-2 points at the slices' clock-pin heights
(y = 192.108 and 68.7 um) and to a point at the middle of the far
channel, which serves the expansion tap and the row channels. Tap buffers
at these points drive the five partition clock pins and six local trees for
the top's own registers and clock gates, which are split among the taps by
location. Every path from the port to a tap has the same number of buffers.
Each station is fed by a driver of its own that stands at its parent, so
that every branch is one wire from one driver to one load: with a bar
buffer driving its three branches on one net, the global route's
topology of that net gave the taps 57 ps of spread where the tree stage's
estimate had given 12 ps (records, closure fifth round, section 2). The
router still takes some branches far round the channels' congestion (up
to 4.2 times their length in trial RT6), so after the first global route
the taps are balanced again (``ILM_GRT_CLOCK_BALANCE``): each tap's arrival
on the routed wires less its arrival on the placement estimate is kept as
an offset, feed buffers go ahead of the early taps as at the tree stage,
and their nets are routed incrementally. In trial RT7 this brought the
taps within 12.9 ps at SS and left 39.0 ps at FF, since the late taps are
late by wire and the early ones were padded by buffers (records, closure
fifth round, section 4).

The global route therefore takes the clock's upper levels first
(``ILM_HTREE_FIRST``, ``flow/scripts/htree_route.tcl``): the H-tree's nets
and every other clock net that clocks no register are routed alone on the
empty grid, one track along each of their guides is blocked, the other
nets are routed round those tracks, and the routes of both passes are read
back into the router. On RT6's tree the branches then came within 1.10
times their length and the taps within 18.6 ps at SS and 6.7 ps at FF
before any balancing (records, closure sixth round, section 4). The
router's grid holds no usage once routes are read back, so the
incremental routes of the balance and the repairs see an empty chip. All
nets are therefore routed again in the same way once the repairs are done,
and the repair then runs once more, since the new routes undo part of it
(RT8 and RT9: setup -139.5 against -92.1 ps, 112 slew pins mended by the
second repair).

Detailed routing moves the taps once more: RT8's taps, 7.0 ps apart at
global route, spread over 26.2 ps at SS on the routed wires, and RT9's
over 23.1 ps. The post-route ECO therefore balances them first, on its
extraction of the routed wires at both corners (``ILM_ECO_TAPS``, the
target spread, 10 ps): each round swaps the threshold flavour of one cell
that belongs to one tap alone, its tap buffer or a feed buffer, toward
the taps' mean (a faster flavour for a late tap, a slower one for an
early tap), choosing the swap that most lowers the taps' scatter about
their mean at both corners, until the spread is within the target or no
swap helps. A swap keeps the cell's footprint, so no wire is routed
again. On RT9's routed database 22 swaps brought the taps from 23.1 /
10.9 ps to 7.4 / 7.8 ps at SS / FF (records, closure seventh round,
section 3).

Three steps keep each local tree on its own side of the partitions
(records, closure fourth round, section 7). Before the H-tree is built, a
clock gate whose registers lie nearer to more than one local tap gets a
copy for each further tap, on the same clock, enable and test enable,
driving the registers nearest to that tap; the descriptor stages' gates
each drive 512 registers spread over a strip and both channels. While the
tree builder runs, the gates hold their placed sites, by which their taps
were chosen, since the builder moves a gate to the middle of its
registers, which can lie over a partition. Afterwards the local trees'
buffers, leaves first, move onto the site of the cell of their net nearest
to the middle of their driver and loads, for the same reason.

The tree builder then builds only the local trees (its -clk_nets list holds
the six local tap nets and the nets behind the top's clock gates and their
copies), and each local tree is padded at its root to the partitions'
common target of 360 ps. The H-tree cells are fixed and marked dont_touch, so that timing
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
the top, with 14 copies at the top on the placement of trial RT2. With ``scan_en`` at 1 every gate is held open.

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

The VDD strap of each pair lies 0.072 um east of its VSS strap. Partitions
route on M2 to M5. In the slice's east strip the rails ran 4.2 um from
the adjacency macros' edge, where no strap reaches them, to the first
strap, and the clock buffers at that end of the rows dropped VSS by 1.15%
and 1.05% against the 1.0% share (sign-off runs S12 and S13). Straps at
2.7 um across the whole slice took too many M5 tracks: its global route
overflowed on 13 edges (trial R13). The slice therefore has one more pair
in the strip, VSS at x 53.376 to 53.496 um and VDD at 53.568 to 53.688 um,
at the middle of the rails' span from the macros' edge to the regular
pair, which the north pins keep clear of. At the strip's west end (VSS at
51.84 um), 1 um from the macros, its via stacks took the tracks of the
routes to the macro pins and left 14 router violations there (trial R18).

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
17 VSS bumps), at a pitch of about 43.7 um across and 37.3 um up the die. The
first pass had 4 columns and 5 rows at about 52 and 54 um, which with the
grid of section 12.2 left the top's drop at 3.1% even with the densest M8
and M9 mesh of the deck. Each bump is a 16 um pad
centred on the M9 strap pair nearest to its place in the array, and feeds
the M9 strap of its own net at three points 5.3 um apart. These feed points
are the sign-off's power sources at the top. They are generated from the
top's grid by the bump script and must be renewed if the M9 straps move.

The static drop limit of 2.5% of the supply on each rail is shared between
the levels, since their drops add: 1.0% inside a partition, fed over its M5
pins, and 1.5% at the top, fed from the bumps. The first pass gave 0.5% and
2.0%; it showed the partitions' drop dominated by their M1 and M2 rails,
which a denser M5 grid cannot lower since M5 holds the only tracks that
cross the macros, while the top can lower its drop with bumps and M8 and
M9 straps over the strips. The SRAM power figures used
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
top's M6 straps, and fails above the top's share (1.5%) on either rail. The layer
resistances are the platform's, at each layer's minimum width, with M7's
for M8 and M9, as in the sign-off's run. The drop inside a partition below
its pins is the partition's own item (1.0%).

The grid and bump array above were chosen with this script on the placed
top of the first pass with the grid rebuilt (records, second-pass trials):
1.56% on VDD and 1.75% on VSS. On the routed top of the new outline (RT6,
with the partitions' powers of their sign-off runs) the script reads 1.69%
and 2.08%, set by the top's own cells in the north strip and the west
channel, where the analyzer itself puts the partitions' current at each
partition's centre and reads 6.78% there (records, closure sixth round,
section 2).

13 Timing budgets
=================

13.1 Clock and variation
------------------------

Every level names its clock ``clk`` on the ``clk`` port and uses the figures
below, in ps.

.. table:: Clock

   ===========================  =========  ==============  =========
   Figure                       func       shift           capture
   ===========================  =========  ==============  =========
   period                       888        10,000          10,000
   setup uncertainty            25         25              25
   hold uncertainty             8          8               8
   case analysis                scan_en 0  scan flops'     none
                                           SE pins 1
   ===========================  =========  ==============  =========

In shift the case value is on the scan flops' own SE pins, not on
``scan_en``: an ICG whose test enable is held at 1 passes no rising edge in
OpenSTA, so with ``scan_en`` held only the registers on the ungated clock
were timed (779 of 25,943 flops in flat run FT5). With ``scan_en`` free the
gates pass the clock and every scan flop is timed. The capture mode leaves
``scan_en`` free at the test clock with the shift budgets, so that its path
to every SE pin and every clock gate's test enable is timed within one test
period; it is timed at SS and FF.

Cells and nets carry a derate of 0.95 early and 1.05 late. The fakerams have
a typical view only (0.7 V, 25 C) and carry 0.90 and 1.10 on their cell
delays. Every timing figure of a path through a fakeram at SS or FF (the
SRAM read from a macro's clock pin through the bank mux into a register,
and the address, data and enable paths into a macro) rests on that typical
view and is an estimate. Flat timing reports the SRAM read and write paths
by themselves at SS and FF, marked as estimates.

The flow uses a third set of constraints with the functional period and
``scan_en`` left free, so that the shift paths get hold repair along with the
capture paths. Since ``scan_en`` changes only between cycles of the test
clock, its path gets there what the shift mode gives it: the test period of
10,000 ps less the shift budget of 4,000 ps, counted against the functional
capture edge (an input delay of 888 - 6,000 = -5,112 ps at the top). Held to
one functional period, the top's scan-enable paths into the partitions led
every setup repair of runs RT8 and RT9 at -92 to -148 ps, and the header
inputs that sign-off times were left at -96.3 ps (S32).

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
   scan_en                                constant   4,000      0
   =====================================  =========  =========  =========

``scan_en`` takes the shift budget in the shift and capture modes, where it
is free.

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

The clock terms of the maximum budget were checked against the built
trees of the first pass: a tap spread of 17.5 ps (run H3), a tolerance of
10 ps between partition latencies, OCV of 5% on about 235 ps of unshared
tree (12 ps at SS) and a launch port skew of at most 40 ps (half the widest
local tree's register spread, 75.9 ps) take 80 ps, inside the 88.8 ps kept
for them. The maximum budgets therefore stand as written.

Hold at a crossing is repaired inside the capturing partition. Its minimum
input delay is the earliest data arrival after the capturing partition's
mean clock, at the fast corner. Before the trees existed it was estimated
term by term, as below.

.. table:: Minimum input delay (estimate before the trees)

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

Flat timing of the routed first pass at FF, on every level's extracted
parasitics, holds all of these terms as built: the launching registers'
arrivals on the top's and the slices' trees, the H-tree's taps, the route
and OCV (records, second-pass trials). Endpoint by endpoint, the flat hold
slack less the capturing partition's own slack gives the data's arrival
after that partition's mean clock. From it each crossing's budget is
derived as that earliest arrival less the terms by which a new build may
differ from the first pass: the tap spread up to its 20 ps limit (15.8 ps
at FF in run H3), the tolerance of 10 ps between partition latencies, and
the 6 ps between flat and partition timing.

.. table:: Minimum input delay by crossing (ps, FF)

   ===========================  ===========  ======  =========  ====  ======
   Crossing                     Earliest     Taps    Latencies  Flat  Budget
   ===========================  ===========  ======  =========  ====  ======
   header (top to slice)        -5.9         -4.2    -10        -6    -26
   lookup (slice to expansion)  +57.3        -4.2    -10        -6    +37
   other ports                  estimate                               -33
   ===========================  ===========  ======  =========  ====  ======

The budgets used are -21 ps for the header crossing and +30 ps for the
lookup crossing. The header figure takes the tolerance at half its limit,
since both trees are padded to the common target at the same corner and
flat timing of the rebuilt levels checks it. The lookup figure keeps 7 ps
more. The reset and scan inputs keep the estimate, since their drivers are
the top's own registers and ports, which flat timing has not yet measured
apart. The figures are set in ``constraints/budgets.sdc``, which the
partition constraints source, and the sign-off configurations give the
same port budgets. The lookup crossing binds its launching side as well:
the slice's ``lkp_*`` outputs have a minimum output delay of -60 ps, so that
they arrive at least 60 ps after the slice's mean clock, which is the
expansion partition's +30 ps plus the tap spread of the top tree (20 ps
limit) and the tolerance between partition latencies (10 ps). The two
partitions' hold checks then compose. Every other partition output has a
minimum output delay of 0, which its port registers meet by their
clock-to-output alone. Flat timing of each rebuilt block remains the check
of every budget, and reports the lookup crossing's hold slack by itself at
SS and FF.

The budgets of each partition's port groups are given below in ps, counted
from the partition's mean register clock arrival. An input budget is the
outside's share of the data arrival and an output budget the outside's
share after the port. ``scan_en`` is held at 0 in func; in shift and
capture it is free and takes the crossing budget of the other inputs
(capture has the shift budgets throughout).

.. table:: Partition port budgets (ps)

   ==============  =================  ====  ========  ========  =========  ==========
   Partition       Ports              Dir   func min  func max  shift min  shift max
   ==============  =================  ====  ========  ========  =========  ==========
   ilm_slice       ``hdr_*``          in    -21       532.8     -21        6,000
   ilm_slice       ``rst_n``          in    -33       532.8     -33        6,000
   ilm_slice       ``scan_in[*]``     in    -33       532.8     -33        6,000
   ilm_slice       ``lkp_*``          out   -60       532.8     -60        6,000
   ilm_slice       ``scan_out[*]``    out   0         532.8     0          6,000
   ilm_expansion   ``lkp*``           in    +30       532.8     +30        6,000
   ilm_expansion   ``rst_n``          in    -33       532.8     -33        6,000
   either          ``scan_en``        in    constant  constant  -33        6,000
   ilm_expansion   ``scan_in[*]``     in    -33       532.8     -33        6,000
   ilm_expansion   ``res*``           out   0         532.8     0          6,000
   ilm_expansion   ``scan_out[*]``    out   0         532.8     0          6,000
   ==============  =================  ====  ========  ========  =========  ==========

The same budgets apply to all four slices. Each slice's ports are
registered at the slice, and the mirrored slices have the pin heights and
the distance to the expansion partition of the unmirrored ones, so the
four contexts differ only in the top's route to the header pins (review,
finding F8). Flat timing of the whole block, with every slice instance on
its own parasitics, is the run that shows each budget in all four
contexts (``make flat-timing-slow`` and ``-fast``, and the ``-shift-``
targets for the shift mode).

13.4 Exceptions
---------------

The constraints hold these exceptions only, each with its reason beside it.

.. table:: Exceptions

   ========================================  ==========  ==============================================
   Exception                                 Levels      Reason
   ========================================  ==========  ==============================================
   case analysis 0 on scan_en                all, func   functional capture, clock gates follow ENA
   case analysis 1 on every scan flop's SE   all, shift  shift path selected; scan_en free, so that
                                                         the clock gates pass the clock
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

13.7 Timing repair
------------------

Timing is repaired three times. After the tree, the SDC is read again
against the built clock and setup and hold are repaired on parasitics
estimated from placement. A level whose global route has no overflow is
repaired again on the global route's parasitics. After detailed routing,
the post-route ECO (``flow/scripts/eco_route.tcl``) repairs slew,
capacitance, setup and hold on parasitics extracted from the routed
wires. Design rules and setup are repaired first by swaps between
threshold flavours of the same footprint, which keep every wire, then by
resizing and at most 1% more buffers; the flow's hold cells whose hold
slack is under ``ILM_ECO_HOLD_KEEP`` (30 ps; every one in the slice) stay
as they are meanwhile. Hold is then repaired by the ECO's own delay cells,
one ahead of each failing endpoint, chosen up a ladder of cells
(``ILM_ECO_HOLD_LADDER``: HB1xp67 to HB4xp67, from a BUFx2 in the
expansion partition) only where the endpoint's setup slack keeps 10 ps
over the cell's delay at SS; endpoints fed from an input port take a
margin 13 ps larger, since the flow and sign-off choose the budgets'
reference register each on its own extraction. The delay cells are free
for this step alone, so that no design-rule repair takes them as wire
buffers. Cells that the ECO adds, resizes to another footprint or moves
lose the wires of their nets, which the router routes again together with
the nets that the router's own report names in a violation. The
extraction runs in a session of its own, since the extractor rewrites the
wires of the database that it reads. The ECO is meant for the last few
violations: a repair that would change more than 400 cells leaves the
routed database as it was, and the miss goes back to the stage that
caused it. The repair does not know the wires that the router gives its
new and changed nets, so the ECO is checked on parasitics extracted
afterwards. If setup or hold comes out worse by more than 2 ps, more pins
miss their slew limit or the route keeps more violations than the
router's, the router's database stays (records, closure fifth round,
section 1). The ECO reads its parasitics before the constraints, since
the ports' budgets take their reference register from the clock
arrivals at the moment the constraints are read.

A partition's last step is a threshold swap on its filled database
(``flow/scripts/eco_swap.tcl``, ``make swap-LEVEL``), timed on the sign-off
command's own extraction of that database, one corner and mode a session
as sign-off times them. Each setup endpoint under 2 ps at SS gets the swap
on its worst path that gains most, to the next faster flavour of the same
footprint, until it reaches 2 ps. A swap stands only where the worst hold
slack through the cell stays at 2 ps or more, or gets no worse, at SS, TT
and FF in both modes; a second round looks for other swaps where one was
dropped. No wire changes, so the final report and the GDS are written
again and nothing is routed (records, closure sixth round, section 1).
