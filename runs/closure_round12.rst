.. ===========================================================================
.. closure_round12.rst : the partitions' routes and hold mended, the top's ECO fault
.. ===========================================================================

=========================
Closure, twelfth round
=========================

The runs below follow the eleventh round (record, closure eleventh round),
whose sign-off runs S46 (slice, R31), S47 (expansion partition, R29) and
S48 (top, RT18) failed, and whose flat timing FT10 worsened figures listed
before. The RTL, the constraints and the lookup crossing's budget are
unchanged; every change of this round is in the flow's post-route stages.
No layout was built again from its floorplan or tree: each partition's
routed database was mended by further routing and by swaps, and the top
stayed on RT18's router database, read again on the partitions' final LEF.
Every figure names its run; runs are listed in ``runs/index.rst``. The
sign-off command was at version 1.6d.

1 The slice: R31's routes at the macros' edges
==============================================

R31's post-route ECO had met hold (-18.7 to +1.5 ps on its own figures)
and left 516 router violations, so S46 signed off the router's database
(hold -18.0 ps at FF, 26 routing violations, 3 LVS shorts). That ECO's
database was routed further instead:

- RR1 (``make eco-route-repair-ilm_slice``, commit 02c7ebf): 516 to 14
  violations in 3,041 s; kept, since the router's database had 28.
- RR2 (``ILM_REPAIR_AGAIN=1``, commit 0c5e9a5): 14 to 8 in 2,377 s; kept.
- RR3 (``ILM_REPAIR_NETS=1``, commit e8888f8): the six nets that RR2's
  report named lost their wires and took a new global route first; 8 to 5
  in its own log, but its database was not written: its script file was
  changed while it ran, and OpenROAD stopped on the changed file
  (STA-0341). Scripts are not edited under a running stage.
- RR4 (commit 57d7897): as RR3, with the global route kept off the
  macros' obstructed layers (M1 to M4), edge gcells included
  (``set_global_routing_region_adjustment`` over each macro); 8 to 5 in
  3,643 s; kept.
- RR5: the same on RR4's database, 7 violations after its seventh pass;
  stopped to free the machine for the sign-off runs.

The cause, from the databases: R31's global route ended with 60 overflow
units (M3 32, M5 24) at the corridor mouth (x 16.5 to 27.9 um, y 37 to
42.7 um) with ``-allow_congestion``, and its guides took M4 into gcells
that the macros' edges only partly cover. Nets that cross ``u_node_b0``
on M5 then came down to M4 inside the macro: ``_01470_`` ran on M4 from x
25.8 to 27.8 um at y 26.89 um to reach M5 at x 27.756 um, shorting the
macro's VSS stripe (the VSS short of S49). RR4's guides removed it.
RR4 leaves 5 violations: four M4 wire ends 5 to 41 nm over the pin edges of
``u_adjacency_a``, ``u_adjacency_b`` and ``u_node_b0`` (``net3129``,
``net1369``, ``clknet_0_s5_clk``, ``net1301``) and one M3 short between
``net1528`` and ``net3713`` at (25.6, 42.3) um, by ``u_node_b0``'s
north-west corner. The corridor's overflow itself is the placement's and
global route's, and mending it needs the slice laid out again.

Sign-off:

- S49 (full, four threads, on RR2, finished by ORFS's do- targets and
  swapped): SIGNOFF FAIL, 24 checks pass; setup +2.0 ps, hold +1.4 ps and
  the ``lkp_*`` output hold met; open: 8 routing violations and one LVS
  short (VSS with ``_01470_``); slack failed only on the pending rows for
  hold and output hold, which no longer named a failure (removed).
- S53 (full, four threads, commit e78414f with the pending rows of commit
  c89d395, on RR4 finished
  by ``make finish-routed-ilm_slice`` and swapped, ``--record``): SIGNOFF
  OPEN, 25 checks pass; setup +3.8 ps, hold +1.3 ps at every corner and
  mode, ``lkp_*`` output hold met; power 42.8 mW; open: routing (the 5
  violations above) and lvs (the short between ``net1528`` and
  ``net3713``).

2 The expansion partition: launch clock late, scan input hold
=============================================================

- EC31 (commit 35fed4e): stopped on RSZ-0074, a net split by the delay
  cells with no readable global route; the step that meets it is now left
  out (commit 4c643cb, FLW-1054).
- EC32 (commit 4c643cb): a scan flop's SI pin was exempted from the hold
  cells' setup reserve; setup went from -11.3 to -50.5 ps on scan-in paths,
  since sign-off times SI in func mode. The exemption was withdrawn
  (commit 0c5e9a5).
- EC33 (commit 0c5e9a5, port hold margin 6 ps): setup -11.3 to +2.6 ps,
  hold -4.8 to -0.6 ps on its own figures, 55 delay cells, 58 cells
  changed, 120 nets routed again to no violation in 1,796 s; kept.
- S50 (full, on EC33 finished and swapped): SIGNOFF FAIL, 26 checks pass;
  setup +2.2 ps; hold -1.6 ps at FF on one endpoint in func, shift and
  capture, ``scan_in[1]`` to ``u_lane1.s11_hop[5]/SI``; slack also failed
  on the pending setup row, which no longer named a failure (removed).

That endpoint has 11.7 ps of setup at SS on the same path: its last delay
cell, ``grt_hold_110343`` (BUFx2, super-low flavour), taken to the regular
flavour met hold (+1.6 ps) and cost 13 ps of setup (-1.3 ps); the
low flavour left hold at -0.5 ps. The capture clock is the cause named
in the last round: lane 1's stage-11 leaf arrives 56 ps after the register
the port budget counts from. The hold swaps (``make
eco-swap-hold-ilm_expansion``, commits e8888f8 to 57d7897, on S50's
parasitics) took its leaf buffer ``clkbuf_leaf_5_u_lane1.clk_s11`` from the
low to the super-low flavour (hold -1.6 to +1.7 ps on sign-off's
parasitics) and ``u_lane1.s9_next_hop[3]`` to the regular flavour (+0.3 to
+1.2 ps), each kept only after every corner and mode kept its setup and
hold (run HS1, with ``ILM_SWAP_CLOCK=1`` given by hand; the expansion
partition's configuration sets it since commit 93a1788; the two earlier trials, without the clock buffer, left the
endpoint at -0.5 ps and are not used).

S52 (full, four threads, commit 57d7897 with the partition's pending rows
removed as in commit c89d395, on EC33 with HS1's swaps, ``--record``): **SIGNOFF PASS**, 27
checks pass; setup +2.2 ps, hold +0.3 ps; power 68.1 mW. Hold buffers
9.90% of the cell area (limit 10%), SLVT share 4.8%, utilization 54.55%
(routed; window 52 to 56%), all by the project's scripts on its final
database.

3 The top: RT18 on the final views, and its post-route ECO
==========================================================

RT18's router database was read again on the partitions' final LEF
(``make relink-pilica_ilm``, commit 35fed4e; DEF round trip identical),
which mends S48's macros failure: S51 passes it.

Every post-route ECO of RT18 this round was set aside or stopped:

- EC30: taps 25.0 to 19.9 ps by 16 threshold swaps (8.9 ps at SS, 19.9 ps
  at FF), 138 delay cells, 150 cells changed, 302 nets; killed when memory
  ran out with three routers on the machine, its router at 53 violations.
- EC34 (the same, relaunched alone): setup -52.4 to +3.3 ps and hold
  -18.9 to -13.6 ps on its own figures, 59 router violations after twenty
  passes; set aside. Most of its delay cells went on endpoints that met
  hold already (margin 3 ps, 4 ps from a port), packed by the north lanes'
  registers at the die's north edge, and some rerouted 127 um nets from
  the north strip's buffers down the west channel.
- EC35 (commit e8888f8: buffers for setup allowed, hold margin 1 ps): threshold swaps left
  ``scan_in[16]`` to ``u_slice2/scan_in[2]`` at -29.9 ps on the final
  slice views, whose delay cells at the scan inputs take 113 ps of setup
  time at SS; stopped before its route.
- EC36 (commit b158d75: a buffer at each failing input
  port whose first cell lay far away, no delay cell on a net over 40 um,
  hold margin 1 ps): ``scan_in[15..17]`` lay 122 to 124 um from their
  first cells; 3 port buffers, 40 delay cells, 57 cells changed, 114
  nets; setup -52.4 to -2.6 ps, hold -18.9 to -13.6 ps on its own figures,
  3 router violations against the router's 2: set aside.
- EC37 (commit 53eeb57): stopped (the fault below).
- EC38 (commit e78414f): as EC36 with a further global route call: 69 violations counted,
  64 of them nets without wires: set aside.

The fault found in EC36's set-aside database: 81 signal nets had no
wires, among them output ports and ``u_north.station_rst_n``'s net
``_04457_``, whose missing wire read as hold -13.6 ps at
``lane0_stack[118]/SI`` (+19.0 ps with its wire). EC34's set-aside
database had 80. The incremental global route gives guides only to nets
that its own callbacks see change, not to nets whose wires the ECO
destroyed for a resized cell or a named violation, and the router neither
routes a net without a guide nor counts it as a violation. The ECO's
timing after the route therefore read those nets as ideal, and its hold
and setup figures of EC29, EC34, EC36 and EC38 are not measurements of a
routed design. The ECO now counts nets left without wires as router
violations (FLW-1077) and reports nets left without guides (FLW-1078);
handing each net to the global route by name (``grt::add_net_to_route``)
and a further global route call gave 164 more guides but left 64 nets
unrouted (EC38). This is open.

The threshold swaps for setup on the finished database (run SW1, ``make
eco-swap-pilica_ilm`` on S51's parasitics) proposed 62 swaps that met the
result ports on its own figures and aborted in OpenROAD on a stale path
object (``sta::Properties::getProperty``) before writing them; the step
now reads a path's pins before any trial swap (commit f47aa09), untried
on the top.

Sign-off of the top as handed off (RT18's router database relinked,
without a post-route ECO):

- S51 (full, six threads, on the partitions' views of S49 and S50):
  SIGNOFF FAIL, 23 checks pass; macros failed only on the pending LEF row,
  which no longer named a failure (removed); setup -35.2 ps
  (``scan_in[15]`` to ``u_slice2/scan_in[1]``, 12 endpoints), output
  setup -51.6 ps (23), hold -18.9 ps at FF (49) and -2.9 ps at TT, 88 slew
  pins at SS, 2 M2 spacings at ``u_expansion``'s edge, drop 6.99% (VDD)
  and 6.31% (VSS) ('tool:' row), levels.
- S54: stopped; its lvs check found the top's GDS holding the partitions'
  earlier layouts, since the top's GDS was merged before the partitions
  were finished again. The GDS was merged again (ORFS ``do-gds``).
- S55 (full, eight threads, the top's worktree at commit 73b49c3, on
  S52's and S53's layouts, ``--record``): SIGNOFF OPEN, 24 checks pass
  (lvs, drc and macros among them); open under their pending rows: setup
  -35.5 ps at SS (``scan_in[15]`` to ``u_slice2/scan_in[1]``, 12
  endpoints), output setup -51.6 ps (23), hold -18.9 ps at FF (49) and
  -2.9 ps at TT, 88 slew pins at SS (``res2_stack[74]`` at 698.3 ps), 2 M2
  spacings at ``u_expansion``'s edge, drop 6.99% (VDD) and 6.31% (VSS)
  ('tool:' row), levels (the slice's S53 is OPEN); power 269.49 mW.

4 Flat timing (FT11), taps and drop
===================================

FT11 (``make flat-timing-*`` with ``TARGETS_VIEWS`` on a folder of RT18's,
RR4's and S52's final netlists and parasitics, commit 73b49c3, two threads
a run):

.. code-block:: text

   flat timing func slow: setup worst -102.3 ps, TNS -1369.6 ps, 41 failing endpoints
   flat timing func slow: hold worst -14.0 ps, TNS -150.7 ps, 39 failing endpoints
   flat timing func slow: lookup crossing hold worst 110.7 ps (u_expansion/u_lane1.s9_stack[170]$_DFF_P_/D)
   flat timing func slow: SRAM read (estimate, typical view) hold worst 95.1 ps
   flat timing func slow: SRAM write (estimate, typical view) hold worst 59.0 ps
   flat timing func slow: clock skew 140.9 ps (limit 100), insertion delay 651.8 ps (limit 595)
   flat timing func fast: setup worst 101.2 ps, TNS 0.0 ps, 0 failing endpoints
   flat timing func fast: hold worst -18.9 ps, TNS -514.3 ps, 125 failing endpoints
   flat timing func fast: lookup crossing hold worst 23.7 ps (u_expansion/u_lane1.s9_stack[156]$_DFF_P_/D)
   flat timing func fast: SRAM read (estimate, typical view) hold worst 113.9 ps
   flat timing func fast: SRAM write (estimate, typical view) hold worst 6.0 ps (u_expansion/u_lane2.u_binding.u_macro/addr_in[0])
   flat timing func fast: clock skew 97.8 ps (limit 100), insertion delay 430.4 ps (limit 595)

The shift mode gives the same hold figures. The worst setup paths run from
the top's scan inputs into the slices' first scan registers
(``scan_in[16]`` to ``u_slice2/s2_stack[14]``, -102.3 ps): the slice's
delay cells that met its own scan-input hold (R31's ECO) lengthen the
path that the top's 280 um route already made long. Every SRAM figure is
an estimate on the fakerams' typical view.

The tap report TR12 (``make tap-report`` and ``scripts/tap_spread.py`` on
RT18 relinked, commit 73b49c3): 11 taps, 208.2 to 232.4 ps at SS (spread
24.2 ps) and 128.0 to 153.0 ps at FF (spread 25.0 ps), the early tap
``htree_tap_centre_east`` and the late ``htree_tap_u_slice3`` at both
corners: FAIL against 20 ps. The ECO's tap swaps reached 8.9 / 19.9 ps
(EC30) but went with its result.

IR12 (``make check-top-ir`` in the top's worktree, commit 73b49c3, with
S55's, S52's and S53's powers): VDD 1.64% (11.5 mV at ``hold12127``),
VSS 1.98% (13.8 mV at ``hold12251``), the top's own cells; FAIL against
the top's 1.5% (RT11d: 1.62% and 1.96%). The script's cross-check of the
top's cells alone against the analyzer agreed within 0.200 mV (VDD) and
0.088 mV (VSS).

5 Before and after
==================

The checks that failed in S46, S47, S48, FT10 and RT18 at the start of this
round, before and after:

.. table:: Before and after

   ====================================  ==========================  =============================
   Figure                                Before                      After
   ====================================  ==========================  =============================
   slice hold at FF / TT                 -18.0 / -6.6 ps (S46)       +1.3 ps, met (S53)
   slice ``lkp_*`` output hold (FF)      -3.6 ps (S46)               met (S53)
   slice routing violations              26, 6 shorts (S46)          5, 1 short (S53)
   slice LVS shorts                      3 (S46)                     1 (S53)
   expansion setup at SS                 -11.3 ps (S47)              +2.2 ps (S52)
   expansion hold at FF                  -4.8 ps (S47)               +0.3 ps (S52)
   expansion sign-off                    FAIL (S47)                  PASS (S52)
   top macros check                      fail (S48)                  pass (S55)
   top hold at FF                        -7.6 (S39), -18.9 ps (S48)  -18.9 ps (S55), miss
   top setup / output setup              -18.6 / -51.6 ps (S48)      -35.5 / -51.6 ps (S55), worse
   top router violations                 1 (S39), 2 (S48)            2 (S55)
   flat setup at SS                      -60.1 ps (FT10)             -102.3 ps (FT11), worse
   flat hold at FF                       -17.6 (FT7), -18.9 (FT10)   -18.9 ps (FT11), miss
   skew SS / FF                          112.3 / 80.3 ps (FT7)       140.9 / 97.8 ps (FT11), worse
   insertion at SS                       624.0 ps (FT7)              651.8 ps (FT11), worse
   tap spread SS / FF                    21.9 / 24.0 ps (RT11d)      24.2 / 25.0 ps (TR12), worse
   top drop, stand-in                    1.62 / 1.96% (RT11d)        1.64 / 1.98% (IR12)
   ====================================  ==========================  =============================

The partitions' checks pass or come back to their listed figures except
the slice's routing and LVS; the top's and the flat figures do not, since
no post-route ECO of the top was kept and the partitions' trees were not
rebuilt. The top's scan-input setup and the flat setup are worse because
the slice's post-route ECO met its own scan-input hold with delay cells
(its port hold margin is 13 ps over the top's), which lengthen the
slices' scan-input paths.

6 Open
======

- The post-route ECO's reroute leaves nets without a guide, so without
  wires (section 3); until that is mended no ECO of the top can be kept,
  and the top's hold, output setup, slew and taps wait on it.
- The slices' scan inputs: the slice's scan-input delay cells and the
  top's 280 um scan routes together miss setup at the top and flat; a
  buffer at the port (EC36's step 6) took the top's figure to -8.0 ps on
  the ECO's own timing, in a result that was set aside.
- The slice's corridor mouth: 60 overflow units at global route, which
  leave the router's last violations at the macros' edges; the slice
  needs its placement or floorplan there changed and a new layout.
- The partitions' leaf skew (95.7 and 81.4 ps) sets the flat skew; the
  trees were not rebuilt this round.
- The swap step's fix for the stale path (commit f47aa09) has not run on
  the top.
