.. ===========================================================================
.. integration.rst : datasheet for the chip integration team
.. ===========================================================================

================================
Pilica-ILM Integration Datasheet
================================

Pilica-ILM (``pilica_ilm``) is the MPLS incoming-label lookup and
segment-routing stack processor of one packet pipeline. It is built in
ASAP7 for 1.125 GHz (888 ps) and delivered as one hard block. The block
contains four lookup slices (``ilm_slice``) and one expansion partition
(``ilm_expansion``), and its ports are listed in the interfaces, section 1.

The outline given here (218.322 x 260.82 um) has not yet been built. The
physical figures measured on the block come from the first pass on the
outline of 206.766 x 270.0 um and are marked as such. No figure has been
measured on the new outline.

1 Outline and pins
==================

1.1 Outline
-----------

Coordinates are in um from the south-west corner of the die. The outline
figures are given below (specification, section 10.1).

.. table:: Outline

   ======================  ===============================
   Figure                  Value
   ======================  ===============================
   die                     218.322 x 260.82 um
   area                    56,943 um2
   core                    0.27 to 218.052, 0.27 to 260.55
   west pin window         y 125.4 to 135.408 (row channel)
   ======================  ===============================

The slices cover the west and east edges outside the channel between the
slice rows, which is why the west edge takes pins only in that channel. The
east edge carries no pins.

1.2 Pins
--------

The pin figures below were derived by evaluating the pin script's
arithmetic (track snapping, strap clearance and even spreading) with the
die size of the flow settings and the partition origins of the floorplan
script. They are not read from a built database. Exact pin shapes and
coordinates come from the routed top, and the LEF of the hand-off is the
reference for them.

Pins are placed on the tracks of their edge (specification, section 10.5).
North and south pins are 0.024 x 0.144 um shapes on M5, and west pins are
0.144 x 0.024 um shapes on M4, each centred 0.072 um inside the edge. M4
and M5 tracks lie at 0.012 + 0.048k um (specification, section 10.6). On
the north and south edges the script leaves out the M5 tracks that it takes
to lie within 0.05 um of an M5 strap pair (pitch 5.4 um, the first pair's
first strap centred 1.35 um from the core corner), and spreads the pins evenly over the other tracks.
Neighbouring pins are then 0.048 to 0.192 um apart (on the north edge 6
pairs at 0.048 um, trial TP1), with a step of 0.48 to
0.576 um across each strap window. The pins are listed below by edge.

.. table:: Pins by edge

   =====  =====  =====  ======================  ============  ===============
   Edge   Layer  Pins   Span (um)               Free tracks   Mean pitch (um)
   =====  =====  =====  ======================  ============  ===============
   north  M5     1,689  x 1.020 to 217.260      4,125         0.128
   south  M5     1,805  x 1.068 to 217.212      4,166         0.120
   west   M4     71     y 125.964 to 134.844    188           0.127
   east          0
   =====  =====  =====  ======================  ============  ===============

On the north and south edges the lanes and the descriptor bus follow each
other from west to east (interfaces, section 1). On the north edge, lanes
0 and 1 share the span over the west column of slices, the descriptor bus
takes the span over the expansion partition, and lanes 2 and 3 share the
span over the east column. Within a group the fields of lanes 0 and 1, of
the descriptor bus and of every result group run west to east in the order
below, each from its most significant bit. The east column of slices is
mirrored, so the fields of ``hdr2`` and ``hdr3`` run in the reverse order
(stack from bit 0 first, valid last), so that no header wire of a lane
crosses another of its lane. A lane's pins span about 30.4 um and a
slice's header pins 53.2 um, so a wire jogs east-west by up to about 30 um
on its way to its slice pin.

- ``hdrK``: valid, ready, depth, handle, stack (294 pins).
- ``desc_in`` and ``desc_out``: valid, data (513 pins each).
- ``resK``: valid, kind, depth, strip, next_hop, flags, handle, stack
  (323 pins).

The groups take the spans below.

.. table:: Pin groups on the north and south edges

   =====  ==========  =====  =====================
   Edge   Group       Pins   x (um)
   =====  ==========  =====  =====================
   north  hdr0        294    1.020 to 31.452
   north  hdr1        294    31.548 to 61.980
   north  desc_in     513    63.084 to 155.196
   north  hdr2        294    156.348 to 186.924
   north  hdr3        294    187.068 to 217.260
   south  res0        323    1.068 to 39.996
   south  res1        323    40.092 to 78.636
   south  desc_out    513    78.732 to 139.980
   south  res2        323    140.076 to 178.620
   south  res3        323    178.716 to 217.260
   =====  ==========  =====  =====================

The west pins use the M4 tracks from 0.5 um above slice 1 to 0.5 um below
slice 0. They run from south to north in the order given below.

.. table:: West pins

   ================================  ======================
   Pins, south to north              y (um)
   ================================  ======================
   rst_n                             125.964
   scan_en                           126.06
   scan_in[33] to scan_in[0]         126.204 to 130.428
   clk                               130.524
   scan_out[33] to scan_out[0]       130.668 to 134.844
   ================================  ======================

2 Keep-outs
===========

The block routes its signals on M2 to M7, and M7 is its top signal layer.
Its supply grid takes M1 and M2 rails and straps on M5 to M9, and the
supply pins are its M9 straps (specification, section 12.2, and the top's
flow and grid settings). The partitions route on M2 to M5. Over them the
top has only M6 and M7 for its wires, and the top's clock routes on M4 to
M7. The use of each layer is given below.

.. table:: Layers over the die

   ======  =====================================================  ===========
   Layer   Use by the block                                       Chip
   ======  =====================================================  ===========
   M1      cell pins, supply rails                                no routing
   M2      signals, supply rails                                  no routing
   M3      signals                                                no routing
   M4      signals, clock, west pins                              no routing
   M5      signals, clock, north and south pins, supply straps    no routing
   M6      signals, H-tree trunk, supply straps                   no routing
   M7      signals, H-tree branches, supply straps                no routing
   M8      supply mesh, 2.0 um straps at 6.0 um                   no routing
   M9      supply mesh and supply pins, 2.0 um straps at 6.0 um   bumps only
   ======  =====================================================  ===========

The chip must not route over the block on any metal layer. A VDD and VSS
strap pair spans 5.0 um of each 6.0 um on M8 and M9. The chip connects to
the block only at the edge pins and through the bump array on the M9
straps (section 8). The LEF covers each layer that the block occupies with
one obstruction over the occupied area.

3 Clock
=======

The clock enters at ``clk`` on the west edge (M4, y = 130.524 um by
section 1.2). A root buffer next to the port drives an M6 trunk along the
channel between the slice rows to one buffer in each vertical channel. From
there M7 branches reach points level with the slices' clock pins and the
middle of the far channel, where tap buffers drive the five partition
clock pins and six local trees of the top (specification, section 11.2).
All paths from the port to a tap have the same number of buffers. The
clock figures are given below.

.. table:: Clock figures

   ======================================  ===============  ==============================
   Figure                                  Value            Source
   ======================================  ===============  ==============================
   period, func                            888 ps           ``clock.sdc``
   period, shift and capture               10,000 ps        ``clock.sdc``
   setup and hold uncertainty              25 and 8 ps      ``clock.sdc``
   insertion delay at any register, SS     at most 595 ps   specification, section 11
   partition tree, mean register arrival   360 ps, 10 ps    specification, section 11
   H-tree, port to taps                    235 ps           specification, section 11
   tap arrival spread, SS and FF           at most 20 ps    specification, section 11
   ======================================  ===============  ==============================

The port budgets of section 4 count from the mean clock arrival at the
top's registers. The chip's clock must therefore reach the registers that
face the block when the block's registers see it. The chip treats ``clk``
as a clock pin whose insertion delay is that mean arrival, planned at most
595 ps at SS (235 ps for the H-tree and 360 ps for the partition trees).
The block's Liberty views include its insertion delay in each arc from
``clk``, since they were written on the built tree (specification, section
13.5).

The H-tree script places its stations from the partitions' clock pins. The
heights in the specification, section 11.2 (bar buffers at y = 135.012 um,
level-2 points at 199.02 and 71.004 um) are those of the first-pass
outline. On the new outline the same rule puts the bar buffers at
y = 130.404 um and the level-2 points at 192.108 and 68.7 um. There the
tree has been built to the tree stage only, on the routed partition views
of the closure rebuild: with each early tap padded ahead of its buffer,
the taps spread over 10.9 ps at SS and 10.1 ps at FF, and the local trees
spread their registers over 10.0 to 25.6 ps at SS (trial TP4). These are
estimates on placement parasitics. The figures measured on the old
outline are listed below.

.. table:: Clock figures of the first pass

   =========================================  ========================  ========
   Figure                                     Value                     Run
   =========================================  ========================  ========
   slice tree, mean register arrival          361.4 ps                  T3
   expansion tree, mean register arrival      352.3 ps                  T4
   expansion tree with gate clusters          363.7 ps                  trial C1
   tap arrival spread                         17.5 ps SS, 15.9 ps FF    H3
   mean arrival at the top's registers, SS    537.1 ps                  FT2
   largest insertion delay, flat              763.9 ps SS, 569.3 ps FF  FT3
   =========================================  ========================  ========

The largest insertion delay of run FT3 lies in the slices' s7 gated branch,
whose clock wires were detoured round the slice's routing overflow.

4 Port budgets
==============

Budgets count from the mean clock arrival at the top's registers. An input
budget is the latest arrival at the port after that edge, and an output
budget is the time that the chip's side needs after the port. Inputs are
driven by BUFx2_ASAP7_75t_R and outputs have a load of 10 fF. The budgets
are given below in ps (specification, section 13.2, and the top's
constraints, ``pilica_ilm.sdc``).

.. table:: Port budgets

   ======================================  ====  ==========  ==========  ===
   Ports                                   Dir   func max    shift max   min
   ======================================  ====  ==========  ==========  ===
   hdrK_valid, _stack, _depth, _handle     in    400         4,000       0
   hdrK_ready                              out   400         4,000       0
   resK_*                                  out   450         4,000       0
   desc_in_*                               in    480         4,000       0
   desc_out_*                              out   480         4,000       0
   scan_in                                 in    400         4,000       0
   scan_out                                out   450         4,000       0
   scan_en                                 in    constant 0  4,000       0
   ======================================  ====  ==========  ==========  ===

``scan_en`` is held at 0 by case analysis in func. In shift the scan
flops' SE pins are held at 1 and ``scan_en`` is free, so that the clock
gates pass the clock; the capture mode times ``scan_en`` to every SE pin
and clock-gate test enable with the shift budgets at the 10 ns test clock.
It must change only between cycles of the test clock (specification,
section 13.1).
``rst_n`` is asynchronous in both modes. The block bounds its internal path
from the port to the first stage of the reset synchronizer at 400 ps with
clock latency ignored, and that path has no hold check (specification,
section 13.4). The chip gives ``rst_n`` no budget beyond the reset length
of section 5.

5 Reset
=======

``rst_n`` is active low and asynchronous at the pin. The top samples it in
a two-stage synchronizer and passes it through one distribution register
for each destination, and each destination registers it once more. All
registers therefore see the reset after the same number of edges
(specification, section 7).

Let R be the first rising edge at which ``rst_n`` is sampled low. The block
is in reset from edge R + 4. Let Q be the first rising edge at which it is
sampled high again. The block leaves reset at edge Q + 4, and the first
header can be accepted at edge Q + 5. A change of ``rst_n`` close to an
edge may be sampled one edge later. The reset must be at least four cycles
long (``rst_n`` low at four consecutive rising edges), so that the
descriptor stages, which have no reset, are flushed. The outputs behave as
below during reset.

.. table:: Outputs during reset

   ==============================  ============================================================
   Port                            From edge R + 4 to edge Q + 4
   ==============================  ============================================================
   hdrK_ready                      0 after edge R + 4, rises at edge Q + 4
   resK_valid                      0, and results of headers not yet sampled at edge R + 4
                                   are discarded and never appear
   resK_* payload                  holds its last value, defined only while resK_valid is 1,
                                   except at edge R + 4, where it may take the fields of a
                                   discarded result
   desc_out_valid, desc_out_data   desc_in four cycles later, as out of reset (section 6)
   scan_out                        last register of each chain, no function in func
   ==============================  ============================================================

The table follows the specification, sections 7, 9 and 10.7, and the
interfaces, section 2. The tables survive reset. A table write that was not
acknowledged before the reset may have reached some copies and not others,
and software must repeat it before it enables the ranges again
(specification, section 7).

6 Descriptor bus
================

The 512-bit descriptor bus passes from ``desc_in`` to ``desc_out`` in four
cycles in all states, reset included (specification, section 1, and the
interfaces, section 2.2). It has no ready and no reset. Stages 1 and 2 lie
in the top's north strip and stages 3 and 4 in its south strip
(specification, section 8).

``desc_out_valid`` at edge t + 4 equals ``desc_in_valid`` at edge t. While
it is 1, ``desc_out_data`` equals the data sampled with it. While it is 0,
the data output holds its last value. At the end of a reset of four cycles
or more the stages hold what ``desc_in`` carried in the last four cycles,
and ``desc_in_valid`` must therefore be driven to a known value during
reset. The latency of four was checked in each cycle of all 12 bench runs
(run F4), and the port budgets are 480 ps in both directions (section 4).

7 Scan
======

Scan shifts at 100 MHz (10 ns) with ``scan_en`` at 1, which selects the
scan input of each register and holds the clock gates open (specification,
sections 2 and 13.4). Each partition's chains have top-level ports of their
own, and ``scan_out`` uses the same bits as ``scan_in`` (top-level RTL).
The chains are assigned as below, with their lengths from the
specification, section 10.7. These lengths were measured on the first pass
(run R4).

.. table:: Scan chains

   ===========  ================  ======  ===============
   Bits         Level             Chains  Flops per chain
   ===========  ================  ======  ===============
   5:0          pilica_ilm        6       755 to 756
   9:6          u_slice0          4       701 to 704
   13:10        u_slice1          4       701 to 704
   17:14        u_slice2          4       701 to 704
   21:18        u_slice3          4       701 to 704
   33:22        u_expansion       12      836 to 847
   ===========  ================  ======  ===============

The 34 chains hold 25,940 flops (run V3). The longest chain sets a load of
847 shift cycles, 8.47 us at 10 ns. The port budgets in shift are 4,000 ps
at all ports (section 4).

The scan flop (SDFHx1) shifts its inverted output QN into the next flop,
and the chains invert at each flop. A bit shifted in at ``scan_in`` reaches
flop i of its chain (counted from 1) inverted i - 1 times. A captured value
leaves ``scan_out`` inverted once for each flop from its own to the end of
the chain, itself included. Pattern generation and the chain flush must
apply these inversions (specification, section 10.7). All 34 chains shifted
with no wrong bit through the routed netlists of the first pass (run V2).

8 Power
=======

8.1 Rails and straps
--------------------

The block has one supply domain with the rails VDD and VSS. The top grid is
given below (specification, section 12.2, and the top's grid settings).
Widths, pitches and spacings are in um, and the spacing is from the VDD
strap of a pair to its VSS strap.

.. table:: Top grid

   ======  ===============================================  =====  =====  ======  =======
   Layer   Use                                              Width  Pitch  Offset  Spacing
   ======  ===============================================  =====  =====  ======  =======
   M1, M2  rails on the rows of the strips and channels     0.018  0.54   0
   M5      straps in the strips and channels                0.12   5.4    1.35    0.072
   M6      straps over the whole die, onto partition M5     0.288  5.4    1.5     0.096
   M7      straps over the whole die                        0.544  5.4    2.0     0.256
   M8      mesh over the whole die                          2.0    6.0    2.0     1.0
   M9      mesh over the whole die, supply pins             2.0    6.0    2.0     1.0
   ======  ===============================================  =====  =====  ======  =======

Each partition has M1 and M2 rails and M5 straps of 0.12 um at 5.4 um of
its own. Those straps are its supply pins, on which the top lands M6
(specification, section 12.1).

8.2 Bumps
---------

The block is fed from a flip-chip bump array of 5 columns and 7 rows over
the die, alternately VDD and VSS as a checkerboard. The corners are VDD,
which gives 18 VDD and 17 VSS bumps. Each bump is a 16 um pad centred on
the M9 strap pair nearest to its place in the array, and it feeds the M9
strap of its net at three points 5.33 um apart. These feed points are the
power sources of the top's drop analysis (specification, section 12.3).

The array divides the die into 5 x 7 equal cells, with a bump at the centre
of each, moved sideways onto the nearest M9 strap of its net. On the new
outline a cell is 43.66 um wide and 37.26 um high. The pitch of about 41
and 39 um in the specification, section 12.3, is that of the first-pass
outline. The bump script derives the 105 feed points (54 VDD, 51 VSS) from
the M9 straps of the top's floorplan. The feed points now in the sign-off
configuration were generated on the first-pass outline and must be
generated again from the floorplan of the new outline.

8.3 Static drop
---------------

The static drop limit is 2.5% of the supply on each rail. It is shared
between the levels, since their drops add: 1.0% inside a partition, fed
over its M5 pins, and 1.5% at the top, fed from the bumps (specification,
section 12.3). The sign-off's analyzer overstates the top's drop at the
partition pins, and the stand-in script, with each partition's current
spread over its pins, gives the top's figure (specification, section
12.4). On the new outline both partitions meet their share at sign-off:
the slice 0.44% on VDD and 0.48% on VSS (run S28), the expansion partition
0.51% and 0.54% (run S29). On the routed top (RT11d) the stand-in script,
with the powers of run S36, gives 1.62% on VDD and 1.96% on VSS, over the
top's share, set by the top's own cells (RT10 with the powers of run S35:
1.58% and 2.04%). The first-pass
figures are given below.

.. table:: Static drop of the first pass

   =============  =====  ============================================  =======  =======  ========
   Level          Share  Measurement                                   VDD      VSS      Run
   =============  =====  ============================================  =======  =======  ========
   ilm_slice      1.0%   sign-off                                      1.01%    0.71%    S4, S7
   ilm_expansion  1.0%   sign-off                                      0.88%    1.02%    S6, S8
   pilica_ilm     1.5%   sign-off analyzer, first-pass grid            19.48%   17.21%   S9
   pilica_ilm     1.5%   stand-in script, first-pass grid              12.35%   9.34%    IR1
   pilica_ilm     1.5%   stand-in script, present grid, placed top     1.56%    1.75%    IR7
   whole path     2.5%   partition and top, first-pass grid            20.49%   18.23%   V3
   =============  =====  ============================================  =======  =======  ========

Trial IR7 ran on the placed top of the first pass with the present grid and
35 bumps rebuilt on it. It is therefore on the old outline and unrouted.
The SRAM power used for the drop is 2 mW for each 256x64, 1.2 mW for each
256x32 and 3 mW for each 256x128 macro (specification, section 12.3).

9 Hand-off views
================

``make handoff`` writes the top's views and then collects the views of all
three levels in ``build/handoff``. The partitions' views must already
exist, as ``make signoff`` leaves them. The files are listed below, with
LEVEL one of ``ilm_slice``, ``ilm_expansion`` and ``pilica_ilm``. The
last hand-off (run HF3, 33 files and the manifest in 182 s) holds the top
of run RT11d, which is not signed off, and the partitions of runs EC14 and
EC15, which are.

.. table:: Hand-off files

   ==========================  ==============================================================
   File                        Content
   ==========================  ==============================================================
   LEVEL.gds                   final layout after fill, the top's with the partitions' layouts
   LEVEL.lef                   outline, pins and obstructions, written in the slow session
   LEVEL_slow.lib              timing view at SS
   LEVEL_typical.lib           timing view at TT
   LEVEL_fast.lib              timing view at FF
   LEVEL.v                     final netlist without physical-only cells
   LEVEL_SS.spef, _TT, _FF     parasitics of the routed level by corner
   LEVEL.func.sdc              functional mode, resolved on the routed netlist
   LEVEL.shift.sdc             scan shift mode, resolved on the routed netlist
   LEVEL.capture.sdc           scan capture mode at the test clock, resolved on the routed netlist
   MANIFEST                    every file with its size and SHA-256
   ==========================  ==============================================================

Each Liberty view is written in a session that holds only its corner's
libraries, on the routed database with its SPEF and a propagated clock
(specification, section 13.5), and from constraints without driving cells,
which the timing model would otherwise fold into every arc. The kit has one
set of extraction rules, so the three SPEF files of a level hold one
extraction, named by corner so that each is read with ``read_spef
-corner``. The mode files are written by OpenSTA after it has read the
project's constraints of that mode on the routed netlist, so every budget
stands as a number with its reference pin and no project file is needed to
read them.

The chip can read the block as one cell from ``pilica_ilm.lef`` and
``pilica_ilm_slow.lib``, ``_typical.lib`` and ``_fast.lib``, with the port
budgets of section 4 on its side of the ports. For flat timing it reads the
three netlists and SPEFs (the partition SPEF once for each instance with
``read_spef -path``) with ``pilica_ilm.func.sdc`` or ``pilica_ilm.shift.sdc``.

10 Misses that stand
====================

The partitions pass every sign-off check (runs S28 and S29). The misses
of the top that stand are listed below, from RT11d, the top built on the
partitions' final views at placement density 0.60, finished without its
post-route ECO (which needed more cells than its stage allows), its full
sign-off run S39 and flat timing FT7; no release run has been made, and
the table will be renewed from it.

.. table:: Misses that stand

   ============  ==============================  ====================  ==============  =========
   Level         Item                            Figure                Limit           Run
   ============  ==============================  ====================  ==============  =========
   pilica_ilm    setup, func, SS                 -68.7 ps              0               S39
   pilica_ilm    output setup, func, SS          -68.2 ps              0               S39
   pilica_ilm    hold, SS / FF                   -6.9 / -7.6 ps        0               S39
   pilica_ilm    slew                            98 pins, 756.7 ps     320 ps          S39
   pilica_ilm    clock-pin slew, TT              1 pin, 63.5 ps        60 ps           S39
   pilica_ilm    router violations               1 (no short)          0               S39
   pilica_ilm    static drop (stand-in)          1.62% VDD, 1.96% VSS  1.5%            RT11d, S36
   pilica_ilm    H-tree tap spread, SS / FF      21.9 / 24.0 ps        20 ps           RT11d
   block         skew across the hierarchy, SS   112.3 ps              100 ps          FT7
   block         insertion delay, SS             624.0 ps              595 ps          FT7
   block         flat setup, SS                  -133.4 ps             0               FT7
   block         flat hold, SS / FF              -27.1 / -17.6 ps      0               FT7
   ============  ==============================  ====================  ==============  =========

Every figure of a path through a fakeram (the SRAM read and write paths
inside the partitions) is an estimate: the fakerams have a typical view
only, used at SS and FF with 0.90 and 1.10 on their cell delays
(specification, section 13.1). Flat timing reports those paths by
themselves.

The setup misses lie on the scan inputs into slice 2 and on the result
outputs of lanes 2 and 3, whose routes the top's global route takes round
the congestion, and those outputs make most of the slew pins. lvs passes
and drc passes on the 119 windows that it judged (S39). A top
net into a partition pin may reach 320 ps of slew at the pin; the
partitions' views count their delays from an ideal edge there, so flat
timing is the measure of what the slew costs inside them.
