.. ===========================================================================
.. closure_round8.rst : the north strip's hotspot and the top's post-route ECO
.. ===========================================================================

=======================
Closure, eighth round
=======================

The runs below followed the seventh round (record, closure seventh
round). The machine kept the build folders of R19 and R21 (partitions,
signed off in S28 and S29), RT10 and the copy of RT10 in which EC17 had
begun. Every figure names its run; runs are listed in ``runs/index.rst``.
The sign-off command was at version 1.6d.

1 The north strip's hotspot in RT10
===================================

Every router violation, short and drc marker of RT10 lay in the north
strip at x = 28.9 to 34.8 um (record, closure seventh round, section 6).
Probes on RT10's databases (placement, global route) found three things
there:

- Cell density. In 2 um bins across the strip (y = 248.8 to 260.55 um),
  the cells of RT10's global-route database take 82% of the area at
  x = 34 to 36 um with 434 connected pins, against 40 to 76% and 206 to
  391 pins in the other bins from x = 4 to 62 um; at placement the same
  bin stood at 63%, so the repairs after placement (tree, hold and slew
  cells, port buffers) brought most of the peak.
- Straps. The global route's overflowed cells (34 after its first pass,
  45 in the end) lie in one-cell-wide columns at x = 33.63, 168.72,
  174.42, 179.55 and 185.25 um, each holding an M5 strap pair (pitch
  5.4 um from x = 1.56 um), whose via stacks to the M2 rails take M3 and
  M4 tracks in every row. The router's M3 spacing markers to VDD lie on
  those via stacks' pads (x = 28.857, 34.257, 39.657 um).
- Ports. The hotspot lies where the north edge's port groups of lane 0
  (hdr0_*, x = 1.0 to 31.5 um) and lane 1 (hdr1_*, x = 31.6 to 62.0 um)
  meet. Lane 0's stack enters slice 0 over its whole north edge (x = 0 to
  55 um), so its bits east of x = 31 um run east across lane 1's handle
  and depth ports, while lane 1's bits run east to the west channel. Of
  the 397 nets that cross the column x = 33.6 to 34.2 um in the strip on
  M2, M4 or M6 in RT10's global route, 149 use M2, 143 M4 and 105 M6.

2 Room for the strip's cells: padding (RT11a, RT11b)
=====================================================

RT11a and RT11b built the top again from its netlist (RT10's synthesis;
its constraints read again, so that the kit's slew limit holds from the
floorplan on) with one site of padding on each side of every cell in
global and detailed placement, and a hold margin of 15 ps (S35 read
-17.0 ps at SS where the flow's global route had read +1.8 ps); RT11b
also lowered the placement density from 0.70 to 0.60. At placement the
bin at x = 34 um stood at 55% (RT11a) and 48% (RT11b) against RT10's 63%.

The tree stage stopped first on the legalizer's padding check (DPL-0011)
on the five partition taps: the pre-tree hook had legalized and fixed
them before the stage set its padding, and they abutted the rows' end
caps. Neither a zero padding on the fixed tree cells nor a tap two sites
further out cleared the check; with the padding set before the hook's
legalization the stage passed. The global route's tap
balance then stopped on the same check for its new feed buffers. The
runs were judged on the figures they had reached:

.. table:: Padding against RT10 (the flow's figures)

   ================================  ==============  ==============  ==============
   Figure                            RT10            RT11a           RT11b
   ================================  ==============  ==============  ==============
   tree stage setup / hold (ps)      -61.6 / +2.5    -58.8 / -66.9   -35.3 / -63.8
   first global route overflow       34              260             321
   setup before repair (ps)          -169.3          -239.2          -91.1
   ================================  ==============  ==============  ==============

The padding raised the first route's overflow seven to nine times, mostly
in the channels (x = 140 to 160 um and 60 um), where it spread the
channels' repeaters and stations across the cells that the channels'
through-routes cross. It was rejected and is not in the flow; the
pre-tree hook's padding went with it.

The tree stage's hold of -66.9 ps is a finding of its own: the stock
repair left 56 endpoints, led by ``u_north.lane0_depth[3]``, at up to
-66.9 ps at SS. Their input buffer's net also feeds ``_12518_``, whose
paths reach ``u_north.lane0_stack[91]`` at +13.7 ps of setup, so the
repair, which delays the whole net, refuses them; with
``-allow_setup_violations`` it cleared them with 49 cells and took setup
to -166.6 ps. A delay cell on the register's own pin, as the post-route
ECO's hold step places it, serves such endpoints.

3 Room for the strip's pins: M2 and M3 reserve (RT11c)
=======================================================

RT11c took RT10's tree-stage database and routed it again with 35% of M2
and M3 held back in the north strip (15% elsewhere), so that the global
route would leave room for the cells' pins and take its wires up. The
first route overflowed 221 cells and the final 367 (RT10: 34 and 45),
nearly all in the north strip (x = 160 to 200 um: 200, x = 20 um: 60),
and setup ended at -54.4 ps (RT10: -18.0 ps): the strip has no horizontal
capacity to give. Rejected.

4 Placement density 0.60 alone (RT11d)
======================================

RT11d built the top as RT11b without the padding and the hold margin:
placement density 0.60, RT10's netlist, its constraints read again. The
global placement ended at +23.5% of cell area after its timing-driven
resizing (RT10: +36.7%), and after the global route's repairs the strip's
bins over slice 0 stand at up to 71% (RT10: up to 82%, at x = 34 um).

.. table:: RT11d against RT10 (the flow's figures)

   ====================================  ====================  ====================
   Figure                                RT10                  RT11d
   ====================================  ====================  ====================
   tree stage setup / hold (ps)          -61.6 / +2.5          -55.8 / -7.1
   first global route overflow           34                    26
   final global route overflow           45                    33
   setup after the repairs (ps)          -18.0                 -49.4
   worst setup endpoint                  u_slice2/scan_in[0]   u_slice2/scan_in[0]
   hold after the repairs (ps)           +1.8                  +4.0
   overflowed cells, north strip         29                    18
   of them at x = 20 to 40 um            14                    0
   ====================================  ====================  ====================

The lower density spread the strip's cells, cleared the north-west
overflow at global route, and lowered the overflow in all, but left setup
30 ps further from closure on the scan input into slice 2, a path that
runs from the west edge's scan ports to the slice's west edge at
x = 155.8 um (its view checks setup at ``scan_in`` in every mode): on
placement estimates its one BUFx16f drives 40 fF to the slice's pin at
338.5 ps of slew, so it needs one more repeater.

RT11d's detailed route ran at twelve threads, as RT10's had, once EC17
had freed the memory (begun at eight and started again at twelve after
ten minutes), and converged far faster:

.. table:: Router violations after each pass, RT10 against RT11d

   ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Pass    1       2       3       4       5       6       7       8       9       10      11      12      13
   ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   RT10    18,499  5,754   4,597   1,698   1,188   870     769     749     652     573     276     189     177
   RT11d   17,046  3,937   3,131   793     292     179     135     110     98      72      36      33      27
   ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

After the sixth pass (the router's report of its iteration 5) RT10 had
519 of its 870 violations at x = 20 to 45 um in the north strip, RT11d
one of 179; RT11d's remaining ones lie in the north strip over slice 2
(133 at x = 180 to 200 um, 27 at x = 160 to 180 um), where the port
groups of lanes 2 and 3 meet, the mirror of the north-west hotspot.
The flow takes placement density 0.60 from this trial on.
The route ended after 21 passes at one violation (4,350 s; RT10: 70
after 21 passes in 3 h 3 min). RT11d was finished without the post-route
ECO and S36 ran sign-off's layout and timing groups on it (``--only
slack,clocks,electrical,routing,placement,power -j 10``, in RT11d's
worktree, whose flow settings are those of commit f9909ac and whose
pending rows were still those of S35):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 9 s
   OPEN  electrical   7 of 13 items passed, 42 s
           fail slew/func/SS: 98 pins over; worst res2_stack[52] 0.7567 ns (at most 0.32)
   OPEN  slack        22 of 30 items passed, 42 s
           fail setup/func/SS: -0.068676 ns (at least 0), scan_in[14] to u_slice2/scan_in[0]; 8 of 11670 endpoints miss
           fail output_setup/func/SS: -0.068164 ns (at least 0), u_south.g_lane[3].next_hop[10]$_DFF_P_/QN to res3_next_hop[10]; 19 of 1843 endpoints miss
           fail hold/func/SS: -0.006934 ns (at least 0), u_expansion/res3_stack[20] to u_south.g_lane[3].stack[20]$_DFF_P_/D; 19 of 11669 endpoints miss
           fail hold/func/FF: -0.007582 ns (at least 0), u_south.u_desc_stage3.out_data[111]$_DFF_P_/QN to u_south.g_lane[2].stack[70]$_DFF_P_/SI; 87 of 11669 endpoints miss
   PASS  power        3 of 3 items passed, 77 s
   FAIL  routing      5 of 7 items passed, 174 s
           fail pending/shorts: nothing fails under the pending row pilica_ilm:routing:shorts: remove the row
           fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: _03320_ and inst:u_expansion at 72.570 17.397 um
   OPEN  clocks       8 of 10 items passed, 283 s
           fail slew/func/TT: 63.515 ps (at most 60), u_south.u_desc_stage4.out_data[231]$_DFF_P_/CLK; 1 of 4538 pins over
   figures: die_area_um2=56943 core_area_um2=56684 cell_area_um2=3263.1 wire_length_um=6.5122e+05 power_mw=266.7

.. table:: RT11d (S36) against RT10 (S35), both routed without the post-route ECO

   =================================  =====================  =====================
   Figure                             RT10, S35              RT11d, S36
   =================================  =====================  =====================
   router violations, shorts          70, 12                 1, 0
   setup at SS (ps, endpoints)        -37.5 (20)             -68.7 (8)
   output setup at SS (ps)            -65.4 (9)              -68.2 (19)
   hold at SS / FF (ps)               -17.0 / -12.9          -6.9 / -7.6
   slew pins at SS                    84                     98
   clock pin slew at TT (ps)          91.7                   63.5
   power (mW)                         267.60                 266.7
   =================================  =====================  =====================

The routing hotspot is gone: one M2 spacing to the expansion partition's
edge at (72.57, 17.40) um is left, and no short. Setup is led by the scan
input into slice 2 (the path of section 4) and by the result outputs of
lanes 2 and 3, whose slew also makes most of the 98 slew pins (up to
756.7 ps at ``res2_stack[52]``); hold is within 8 ps at every corner. The
project's checks on RT11d: hold buffers 7.19% of the top's cells and SLVT
2.3% (pass); the routed taps spread over 21.9 ps at SS and 24.0 ps at FF
(``make check-taps``: FAIL; the post-route ECO's swaps have not run);
``scripts/top_ir.py`` with the powers of S36 reads
VDD 1.62% and VSS 1.96% against 1.5% (FAIL; RT10 1.58% and 2.04%).
S36 did not run drc, lvs, the function and logic groups or the record.
S37 then ran ``--only lvs`` on RT11d (561 s): every item passes but the
pending row of the LVS shorts, which nothing fails any more, so that row
is gone.

EC18 began RT11d's post-route ECO at twelve threads. Its tap swaps took
the routed taps from 24.0 ps to 7.6 ps at SS and 18.7 ps at FF in 22
swaps (setup -68.5 to -69.9 ps, hold -7.7 to -6.8 ps on the flow's
extraction); the repairs then inserted 203 buffers for slew on 273 nets
and 200 delay cells for hold (3,148 endpoints under the step's margin of
17.0 ps), and the stage refused the round:

.. code-block:: text

   [WARNING FLW-0953] 474 cells changed, more than 400: the routed database stays as it was

So RT11d's slew misses, most of them on the result outputs of lanes 2 and
3, go back to the global route's repair, which leaves them although the
slew limit holds there, and the hold margin of the ECO's step reaches far
more endpoints than miss at sign-off (87 at FF in S36).

5 The post-route ECO on RT10 (EC17)
===================================

EC17 ran RT10's post-route ECO again from its start in the copy of RT10's
build (``make eco-route-pilica_ilm`` at eight threads, commit 935dc5c), as
the seventh round had begun it; its detailed route repeated the first
four passes of that run exactly (17,531, 3,630, 2,639 and 2,119
violations). The tap swaps and repairs were as recorded there (record,
closure seventh round, section 8): taps 21.0 / 16.7 ps to 4.6 / 12.6 ps
in 15 swaps, 167 buffers for slew, 40 cells resized, 200 delay cells for
hold, 112 nets of the router's report, 382 cells changed and 784 nets to
route again. The detailed route then took 3 h 35 min (12,890 s) over 21
passes and ended at 716 violations, and the ECO's own check set its
result aside:

.. code-block:: text

   [INFO FLW-0950] After the ECO, on extracted parasitics
   worst slack max -340.6285
   worst slack min -6.9220
   u_south.u_desc_stage3.out_data[290]$_DFF_P_/D  320.00  989.73 -669.73 (VIOLATED)
   [INFO FLW-0956] ECO: setup -64.0 to -340.6 ps, hold -17.0 to -6.9 ps, slew violations 84 to 167
   [INFO FLW-0996] Router violations: 70 before the ECO, 716 after it
   [WARNING FLW-0957] The ECO round 1 gained nothing or made a check worse: the router's database stays

The router's database is RT10's again, so the finished database of EC17
is RT10's without its tap swaps, and the sign-off run begun on it was
stopped: it would have repeated S35. The ECO had brought hold from -17.0
to -6.9 ps, but the 784 nets it had to route again ran into the north
strip's congestion: the routes it left drove pins at up to 990 ps of slew
(against 320 ps), which took setup to -340.6 ps. An ECO of this size is
beyond the stage's purpose, to mend the last violations. The slew
misses that it buffered came from RT10's global route, which ran before
the slew limit was set on every pin (commit 935dc5c), so they go back to
that stage: a top built with the limit from its floorplan on (RT11d) has
them repaired before routing. The hold step found 3,560 endpoints under
its margin of 17.0 ps and stopped at its limit of 200 cells.

6 What follows
==============

- RT11d's post-route ECO and a full sign-off run: its routing is clean
  but for one spacing, so the ECO's tap swaps, the repeaters for the scan
  input into slice 2 and for the result outputs of lanes 2 and 3, and its
  hold cells (87 endpoints at FF) are what remain.
- The hold endpoints that the stock repair refuses because their driver
  also feeds setup-critical loads (section 2) take a delay cell on the
  register's own pin, as the ECO's hold step does, at the global route
  rather than after routing.
- The north strip stays the top's tightest region: the port groups of
  lanes 0 and 1 meet over the hotspot (section 1), and the strip's
  horizontal tracks hold no reserve (RT11c).
