.. ===========================================================================
.. closure_round7.rst : the top built again on the partitions' final views
.. ===========================================================================

=======================
Closure, seventh round
=======================

The runs below followed the sixth round (record, closure sixth round). The
machine kept the build folders of R19 and R21 (partitions, signed off in
S28 and S29) and of RT6 to RT9 (top). Every figure names its run; runs are
listed in ``runs/index.rst``. The sign-off command was at version 1.6d.

1 Drc and drop of RT9 (S33)
===========================

The top's drc had not run since the first pass (run S9). S33 ran
``--only drc`` on RT9's final database (commit bdca4ae) in 1,719 s: the
deck ran on 119 of the die's 594 windows and no judged rule failed; the
200,958 markers lay in 17 rules that stock blocks break too. The pending
row for the top's drc is gone. The drop's 'tool:' row was tried again with
``--only power,ir`` on the same database: the analyzer still draws each
partition's current at its centre and reads 6.78% / 6.13% at the expansion
partition's centre, so the row stands with S33 named in it.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1719 s
           fail pending/rule/*: nothing fails under the pending row pilica_ilm:drc:rule/*: remove the row
           note: the deck ran on 119 of the die's 594 windows; --seed draws others
           note: 200958 markers lie in 17 rules that stock blocks break too, and are not judged
           fail drop/VDD: 6.7834 % (at most 1.5), 47.5 mV at u_expansion (109.434, 130.402)

2 The flow's scan-enable budget at the top
==========================================

In RT8 and RT9 every setup repair of the top (the tree stage and both
global-route repairs) stayed on the scan-enable paths into the partitions,
``u_slice2/scan_en`` and ``u_expansion/scan_en``, at -92 to -148 ps, while
sign-off, which holds ``scan_en`` by case analysis, found the header
inputs at -96.3 ps (S32). The flow's constraints timed ``scan_en`` against
one functional period. They now give its path what the shift mode gives
it, the test period less the shift budget (an input delay of 888 - 6,000
ps; commit 7725b78). A timing session on RT9's tree database with the new
constraints read the header inputs as the worst paths, -93.7 ps at
placement estimates, and ``scan_en`` over 4.9 ns clear:

.. code-block:: text

   worst slack max -93.72
   u_north.lane0_stack[148]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1367.29 1461.01  -93.72 (VIOLATED)
   u_slice2/scan_en (ilm_slice)          673.06 -4317.37 4990.42 (MET)

RT9's tree stage had never repaired them: its repair had spent every move
on ``u_slice2/scan_en``.

3 The taps balanced on the routed wires (TB1)
=============================================

Routed, the taps of RT8 spread over 26.2 ps at SS, against 7.0 ps at
global route. TB1 measured RT9's routed database on its extracted
parasitics at both corners: 23.1 ps at SS and 10.9 ps at FF. The post-route
ECO now balances the taps before its repairs (``::htree::balance_routed_taps``
in ``flow/scripts/htree.tcl``, ``ILM_ECO_TAPS`` in the top's configuration,
commit a8cd5a4). It swaps the threshold flavour of the cells that belong to
one tap alone, its tap buffer and its feed buffers; a swap keeps the
footprint, so no wire is routed again. A first version took, in each round,
the swap that lowered the worst spread most, and stopped at once: two taps
shared each extreme, so no single swap lowered it. The measure is now the
taps' scatter about their mean at both corners. On RT9's routed database,
in 262 s:

.. code-block:: text

   [INFO FLW-1020] Routed taps before the swaps: worst spread 23.1 ps (target 8.0)
   [INFO FLW-1021] Tap swap 2: htree_tap_u_expansion BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, worst spread 18.7 ps
   [INFO FLW-1021] Tap swap 6: htree_feed_north_west_111596 BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L, worst spread 11.4 ps
   [INFO FLW-1021] Tap swap 12: htree_tap_south_west BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, worst spread 9.4 ps
   [INFO FLW-1022] Routed taps after 22 swaps at slow: 214.9 to 222.3 ps, spread 7.4 ps
   [INFO FLW-1022] Routed taps after 22 swaps at fast: 136.4 to 144.2 ps, spread 7.8 ps

The swaps after the twelfth moved the whole set toward SLVT for little
gain, so the flow takes 10 ps as its target and a scatter step of 2 ps2.

4 The cause of the top's LVS shorts
===================================

S32 found three top nets shorted to the partitions' insides
(``res2_stack[119]`` into u_slice2, ``_03485_`` into u_slice3, ``net8157``
into u_expansion). ``_03485_`` runs a via stack from M2 to M6 at
(168.35, 12.11) um, where u_slice3 (FN at (155.76, 12.0) um) begins: its
M3 to M5 shapes reach from 12.096 to 12.169 um, that is 0.096 to 0.169 um
inside the slice. The slice masters in RT9's database, read when RT6 was
placed, obstruct M1 to M5 from y = 0.247 um; the final abstract of EC14
obstructs them from y = 0.103 um, and the expansion partition's moved
from (0, 0.247) to (0, 0.067) um in the same way. The router kept clear
of the obstructions it was given, and the partitions' final layouts have
shapes in the band between. The macros check's eleven differences (S31,
S32) and the shorts have one cause: a top placed on earlier abstracts. RT10
is placed on the final ones.

5 Slew at the partitions' pins
==============================

RT10's global route left setup short on one endpoint only,
``u_slice2/scan_in[0]``, by 18.0 ps. A timing session on its database
(placement estimates) showed the path: the port ``scan_in[16]`` on the
west edge, one BUFx12f (``wire5249``), and 280 um of wire to the slice's
north-west corner, 506 ps of slew and 167.8 ps of wire delay at the pin.
Neither the flow's repair nor sign-off had seen it, since the partitions'
timing views carry no slew limit on their pins, and the slice's view
counts its own delays from an ideal edge there. The top's constraints now
set the kit's limit, 320 ps, on the whole design (commit 935dc5c), which
reaches the partitions' pins and the top's output ports as well. On the
same database 15 pins then miss it: three scan inputs of u_slice2 and
twelve result outputs (up to 401.9 ps at ``res0_stack[57]``). Of the
partitions' other input pins 35 lie over 150 ps and 136 over 100 ps, up to
189.3 ps at ``u_slice0/hdr_handle[10]``; what that costs inside the
partitions shows only in flat timing.

.. code-block:: text

   Startpoint: scan_in[16] (input port clocked by clk)
        400.00 1027.15 v input external delay
     1    2.92   22.36   10.11 1037.26 v scan_in[16] (in)
     1   49.09   23.58   27.72 1064.98 v wire5249/Y (BUFx12f_ASAP7_75t_SL)
                506.54  167.82 1232.80 v u_slice2/scan_in[2] (ilm_slice)
                                -60.21   slack (VIOLATED)

6 The top built again on the final views (RT10, S34, S35)
==========================================================

RT10 (commit 7725b78 to the global route, 935dc5c from the detailed
route on) built the top from its synthesized netlist, which had not
changed since RT6, on the abstracts and views of EC14 and EC15, so that
its partition masters are those that sign-off reads. It ran at eight
threads to the global route and at twelve in detailed routing.

.. table:: The top's tree and global route, RT9 against RT10

   =======================================  ====================  ====================
   Figure (the flow's own)                  RT9 (RT6's placement)  RT10
   =======================================  ====================  ====================
   setup after the tree stage's repair      -121.6 ps             -61.6 ps
   worst setup endpoint there               u_slice2/scan_en      u_slice2/scan_in[2]
   setup after the global route's repairs   -92.1 ps              -18.0 ps (1 endpoint)
   hold after them                          +0.1 ps               +1.8 ps
   global route overflow (final)            11                    45
   taps at global route, SS / FF            7.0 / 9.1 ps          11.1 / 13.0 ps
   =======================================  ====================  ====================

The tree stage now repaired the header inputs: with the scan-enable paths
out of the way, the global route left one setup endpoint, a scan input of
u_slice2 (section 5). The overflow rose from 11 to 45 units, and the
detailed route converged more slowly than RT9's (652 violations after the
ninth pass against 322) and ended after twenty-one passes and 3 h 3 min
at 70: all of them in the north strip at x = 28.9 to 34.8 um, where lane
0's logic is packed (32 end-of-line keep-outs, 15 metal spacings, 12
shorts, 10 end-of-line spacings, 1 cut spacing).

S34 ran the function and logic groups on RT10's netlist beside the
route (``--only`` lock, design, bench, coverage, mutants, size and the
groups that need the netlist alone): lock, size, design, bench, coverage
and mutants pass. S35 is a full sign-off run on RT10 finished without the
post-route ECO (``signoff run signoff/pilica_ilm.toml -j 6``):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 130 s
           fail slew/func/SS: 84 pins over; worst res2_stack[102] 0.7226 ns (at most 0.32)
   OPEN  slack        22 of 30 items passed, 130 s
           fail setup/func/SS: -0.037531 ns (at least 0), hdr3_valid to u_north.slot_valid[3]$_SDFF_PN0_/D; 20 of 11671 endpoints miss
           fail output_setup/func/SS: -0.065409 ns (at least 0), u_south.g_lane[2].stack[44]$_DFF_P_/QN to res2_stack[44]; 9 of 1843 endpoints miss
           fail hold/func/SS: -0.017024 ns (at least 0), u_expansion/res1_stack[122] to u_south.g_lane[1].stack[122]$_DFF_P_/D; 81 of 11670 endpoints miss
           fail hold/func/FF: -0.012881 ns (at least 0), hdr0_stack[118] to u_north.lane0_stack[118]$_DFF_P_/D; 176 of 11670 endpoints miss
   FAIL  clocks       8 of 10 items passed, 483 s
           fail slew/func/TT: 91.686 ps (at most 60), u_south.u_desc_stage4.out_data[246]$_DFF_P_/CLK; 1 of 4538 pins over
   FAIL  routing      4 of 16 items passed, 490 s
           fail shorts: 12 shorts: net10319 to net828 on M2 at 29.025 256.815 um, ...
   OPEN  lvs          6 of 7 items passed, 871 s
           fail shorts: 9 shorts: net10307 to net10319 to net828, _04370_ to net10347, ...

Setup went from -96.3 ps on 170 endpoints (S32) to -37.5 ps on 20, and
the top's hold buffers from 8.16% to 7.38% of its cells (2,477 cells,
252.6 of 3,421.8 um2; ``make check-hold-buffers-pilica_ilm``), SLVT 2.4%.
The LVS shorts are now only the router's own, in the north-west hotspot:
no top wire reaches into a partition (section 4). The slew misses are
mostly the result outputs, which the new limit on the whole design now
reaches (section 5). The routed taps spread over 21.0 ps at SS and 16.7 ps
at FF before the ECO's swaps (``make check-taps``: FAIL, 20.9 ps over 20);
insertion to the partitions' registers is 570.6 to 586.4 ps at SS.

7 Flat timing on RT10 (FT6)
===========================

FT6 ran ``make flat-timing`` on RT10 as S35 left it (before the
post-route ECO), with the netlists and parasitics of S35, S28 and S29, at
commit 935dc5c. The balanced taps and the partitions' final views brought
the skew across the hierarchy from 169.1 to 115.9 ps and the insertion
from 712.2 to 630.9 ps at SS (FT5 on RT6); both still miss (100 and 595
ps). The expansion partition's registers arrive earliest (mean 543.2 ps,
against 573.8 to 579.7 ps in the slices and 591.6 ps in the top), and
the top's own registers latest (630.9 ps).

.. table:: Flat timing, run FT6

   ===============  =====================  =====================  ================
   Mode, corner     Worst setup (ps)       Worst hold (ps)        Skew, insertion
   ===============  =====================  =====================  ================
   func, SS         -90.9 (44 endp.)       -36.2 (511 endp.)      115.9, 630.9
   func, FF         +88.8                  -21.7 (725 endp.)      78.3, 405.0
   shift, SS        +333.1                 -36.2 (498 endp.)      115.9, 630.9
   shift, FF        +366.1                 -21.3 (697 endp.)      78.3, 405.0
   ===============  =====================  =====================  ================

.. code-block:: text

     top            4538 registers  min  570.6  mean  591.6  max  630.9  skew  60.4
     u_slice0       2813 registers  min  553.8  mean  579.7  max  621.9  skew  68.1
     u_expansion   10153 registers  min  515.0  mean  543.2  max  575.3  skew  60.3
   Startpoint: u_south.g_lane[2].stack[44]$_DFF_P_   Endpoint: res2_stack[44] (output port)   -90.9   slack (VIOLATED)
   Startpoint: scan_in[8] (input port)   Endpoint: u_slice0/s2_stack[29]$_DFF_P_   -63.9   slack (VIOLATED)

The worst setup paths are the result outputs of lane 2 and the scan
inputs into the slices' first scan flops, where flat timing sees the
slew at the partitions' pins that their views leave out (section 5). One
driver still has no parasitics: the expansion partition's dead scan
buffer, which goes when that partition is built again with the
re-ordering fix.

8 The post-route ECO on RT10 (EC17) and what follows
=====================================================

EC17 ran RT10's post-route ECO in a copy of its build, beside S35. The
taps came together first, by 15 threshold swaps:

.. code-block:: text

   [INFO FLW-1020] Routed taps before the swaps: worst spread 21.0 ps (target 10.0)
   [INFO FLW-1022] Routed taps after 15 swaps at slow: 220.5 to 225.1 ps, spread 4.6 ps
   [INFO FLW-1022] Routed taps after 15 swaps at fast: 134.0 to 146.6 ps, spread 12.6 ps
   [INFO FLW-0950] After the tap swaps
   worst slack max -73.9110
   worst slack min -14.1966

The repairs then inserted 167 buffers for 254 slew misses, swapped 33 and
resized 7 cells for setup and added 200 delay cells for hold (the step's
limit); with the 112 nets that the router's report names, 382 cells
changed and 784 nets were routed again, under the stage's limit of 400
cells. Its detailed route had passed its third pass (17,531, 3,630 and
2,639 violations) when this round ended, so its result is not measured.

The next steps follow from S35 and FT6:

- The north-west hotspot: lane 0's logic packed over x = 29 to 35 um of
  the north strip holds every router violation, short and drc marker of
  RT10. Its placement needs room (padding or a partial blockage there)
  before the next global route, which should also bring the overflow of
  45 units down.
- The result outputs of lane 2 (-65.4 ps, and most of the slew pins) and
  the scan inputs of the slices in flat timing: buffered routes on the
  upper layers from the south station to the south edge, and the slices'
  scan-input delay cells, which serve the nearest context and cost the
  farthest one.
- Hold at the crossings from the expansion partition into the south
  station (-17.0 ps at SS) and on the header inputs (-12.9 ps at FF): the
  post-route ECO's hold step reached its limit of 200 cells.
- The top's own grid where its cells are densest (1.58% / 2.04% against
  1.5%).
