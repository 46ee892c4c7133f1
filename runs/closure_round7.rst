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
