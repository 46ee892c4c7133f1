.. ===========================================================================
.. closure_round13.rst : the slice laid out again, every level rebuilt
.. ===========================================================================

=========================
Closure, thirteenth round
=========================

The runs below follow the twelfth round (record, closure twelfth round),
whose handed-off slice (S53) failed LVS and routing and whose top (S55)
and flat timing (FT11) missed figures given before. This round starts from
an empty build folder: every level was built again from synthesis at
commit cff0061 (the slice with its new settings below; the expansion
partition and the top with sources unchanged since commit 3d87b0b). The
RTL, the constraints, the limits and the lookup crossing's budget are
unchanged. Every figure names its run; runs are listed in
``runs/index.rst``. The sign-off command was at version 1.6d. Threads: 7
for each partition to detailed routing, 4, 6 and 8 for the top's tree,
global route and detailed route.

1 The slice laid out again (R32)
================================

Cause, from the records: R31's rows stopped 1.5 um short of each macro's
sides, which left the node channel (8.82 um between node A's and node B's
pin edges) 5.8 um of rows, and its global route ended with 60 overflow
units at the corridor's mouth (M3 32, M5 24); every further route of that
database left its last violations there (S53). R23, with rows 0.5 um off
the macros, had routed to no violation.

- R32b (trial, a worktree of commit cff0061 with a partial placement
  blockage of 50% over the channel's top 16 um and the corridor's first
  4 um, rows 1.5 um off the macros): the detailed placement's check
  failed on the 98 edge cells of the rows under the blockage (DPL-0004,
  DPL-0033), with the blockage made after the floorplan and again after
  the tap cells; stopped, not used.
- R32 (commit cff0061: rows 0.5 um off the macros, the common setting):
  global route with no overflow (M3 58.5%, M5 35.1% used), setup -4.5 ps
  and hold -10.8 ps after its repair (the flow's figures); detailed
  routing in 49 min to 4 violations, each an M4 wire end 0 to 43 nm from
  a macro pin on the next track (``net1378`` and ``net3155`` at
  ``u_node_b0`` and ``u_node_b1`` at x 25.715 um, ``net1552`` at
  ``u_adjacency_a``'s ``ce_in``, ``net3157`` 5 nm into ``u_node_b1``).
- EC39, R32's post-route ECO (port hold margin 6 ps, commit cff0061): 200
  delay cells, 228 cells changed, 452 nets routed again; setup +2.8 to
  +4.3 ps, hold -17.5 to +0.8 ps on its own extraction; 4 router
  violations to 1 (``net3656``, an M4 spacing at ``u_node_b1``'s pin
  edge); kept. Its process was held stopped for about 44 minutes while
  the expansion partition's and the top's routers ran, for memory.
- RR6 (``make eco-route-repair-ilm_slice`` with ``ILM_REPAIR_AGAIN=1
  ILM_REPAIR_NETS=1 ILM_REPAIR_KEEPOUT=1``): the named net loses its wires
  and takes a new global route, and the track of the violation is held
  clear by a routing obstruction 0.15 um beyond it along the track,
  removed again before the database is written; 1 to 0 violations in
  817 s; kept.
- S56 (full, four threads, ``--record``): SIGNOFF FAIL, 26 checks pass,
  lvs, routing, drc and slack among them; clocks fail: 124.3 ps of clock
  slew at TT (limit 60 ps) at three registers in the corridor,
  ``s7_slot[211]``, ``[212]`` and ``[219]``, which the tree builder had
  hung on a leaf in the band 48.5 to 50.2 um away.
- CR1 (``make eco-clock-regroup-ilm_slice``, ``ILM_ECO_CLOCK_REGROUP_UM``
  48): the tree step's regrouping on the routed database; the three
  registers and ``read_slot[1]`` (52.8 um from its leaf) moved to leaves
  of their own gates 3.4 to 7.4 um away, their four leaf nets routed again
  in 721 s with no violation and no net left without wires.
- S57 (full, three threads, ``--record``): SIGNOFF FAIL, 26 checks pass;
  clocks pass; slack fails on one endpoint: hold -20.3 ps at FF and -11.5
  ps at TT, ``read_slot[1]`` to ``s5_slot[202]/SI``, the scan hop from the
  register that CR1 moved to a leaf whose clock arrives earlier.

- EC45 (``make eco-route-again-ilm_slice`` with ``ILM_ECO_STEPS=4
  ILM_ECO_HOLD_MARGIN=1 ILM_ECO_ROUTER_REPORT=5_2_route_regroup_drc.rpt``,
  commit e7ac914's script): 28 delay cells, 56 nets routed again in 699 s
  to no violation; setup +2.3 ps unchanged, hold -20.3 to +3.9 ps; kept.
- S58 (full, three threads, ``--record``, on EC45 finished by ``make
  finish-routed-ilm_slice``, no swaps): **SIGNOFF PASS**, 27 checks;
  setup +4.3 ps (SS), hold +3.9 ps (FF), ``lkp_*`` output hold +3.4 ps
  (FF), output setup +34.1 ps; clock slew 38.9 ps at TT; drop 0.48%
  (VDD) and 0.47% (VSS); 42.79 mW; lvs, routing and drc clean.

On S58's database the project's scripts read: hold buffers 8.49% of the
cell area (limit 10%), SLVT share 14.5% (limit 32%), utilization 54.77%
(window 50 to 54%: a miss, against 55.08% in R31 and 53.73% in EC14; the
flow's 1,441 hold cells after its global route and the ECOs' 228 delay
cells).

2 The expansion partition rebuilt (R33)
=======================================

S52's database was not on the machine, so the partition was built again
from synthesis with its committed settings (R33): global route with 4
overflow units, setup -0.2 ps and hold -44.1 ps after its repair and its
600 delay cells (the flow's figures, both corners loaded); detailed
routing in 50 min to 3 shorts at lane 2's binding macro's pin edge
(``u_lane2.binding_read_data[98]``).

- EC40 (post-route ECO): 200 delay cells, 215 cells changed, 431 nets;
  setup -6.2 to +2.3 ps, hold -31.9 to -4.0 ps; 3 violations to 0 in
  1,450 s; kept.
- HS2 (``make swap-hold-ilm_expansion`` on sign-off's parasitics): three
  leaf buffers to the super-low flavour and one register to the regular
  one; hold at FF -3.8 to -0.6 ps, ``u_lane3.s9_strip[2]/SI`` left with
  no swap on its path that helps.
- EC42 (``make eco-route-again-ilm_expansion``): 61 delay cells, 124 nets;
  setup +2.1 to -1.6 ps, hold -3.9 to -2.3 ps: set aside by its check.
- EC44 (the same with ``ILM_ECO_STEPS=4 ILM_ECO_HOLD_MARGIN=2``): 21 delay
  cells, 44 nets; setup +2.1 to -1.6 ps and hold -3.9 to -2.3 ps again:
  set aside. Both rounds also routed again the 3 nets that the router's
  report of R33 named, which EC40 had already mended, and counted their
  violations against the router's 3: a round on a later database now
  names its own report (``ILM_ECO_ROUTER_REPORT``).

- EC46 (the same with ``ILM_ECO_ROUTER_REPORT=5_2_route_eco_drc.rpt``,
  no net named): 21 delay cells, 42 nets; setup +2.1 to -1.6 ps and hold
  -3.9 to -2.3 ps: set aside. The setup loss comes with the delay cells
  themselves, not with the named nets.

The partition stays at EC40 with HS2's swaps: hold -0.6 ps at FF on
sign-off's parasitics at ``u_lane3.s9_strip[2]/SI`` (HS2's own figure).

The partition's sign-off run on this database (S59) was under way at the
commit that first recorded this round.

3 The top (RT19) and its post-route ECO
=======================================

RT19 (the top's worktree at commit 3d87b0b, on R32's and R33's tree
views): global route with 25 overflow units (M6 13, M4 8; RT18: 264),
setup -52.3 ps and hold +3.1 ps after its repair (the flow's figures);
detailed routing in 55 min to 1 violation, an M2 spacing to
``u_expansion``'s edge at (72.56, 19.89) um. The partitions' final LEF
equals their tree views' LEF byte for byte, so RT19 needed no relink.

The post-route ECO's fault of the last round (nets left without wires)
was looked for again:

- EP1 (probe on R32's router database, two threads): the wires of 18
  nets (ten output ports and eight internal nets) destroyed and the nets
  handed to the incremental global route: every net kept its guides and
  the router routed all 18.
- EC41 (trial, RT19 on the tree views, eight threads): no threshold swap
  for the taps (15.1 ps at FF before any swap), a port buffer at
  ``scan_in[16]`` (122.9 um from its first cell), 31 delay cells, 40
  cells changed and 81 nets routed again to no violation in 1,470 s;
  every net had a guide and none was left without wires; setup -47.3 to
  -45.3 ps, hold -12.7 to -6.3 ps, slew pins 122 to 123: set aside for the
  one slew pin. Its second round was stopped when the ECO on the final
  views started in the same folder.
- EC43 (RT19 on the partitions' final views: the slice's RR6, the
  expansion partition's EC40 with HS2): taps 12.7 ps (SS) and 15.2 ps
  (FF) apart before any swap; port buffers at ``scan_in[15]`` (setup
  -38.8 ps) and ``scan_in[16]`` (-20.1 ps); 52 cells changed, 105 nets
  routed again to no violation, none without wires; setup -47.3 to -47.5
  ps, hold -12.7 to -6.3 ps, slew pins 134 to 136: set aside; its second
  round, for design rules on its routed wires, took 178 buffers in 251
  nets (220 cells changed, 430 nets routed again) and left 394 router
  violations, setup -197.6 ps, hold -6.7 ps and 128 slew pins: set
  aside.

No ECO of RT19 was kept; the top goes to sign-off as RT19's router
database, finished by ``make finish-routed-pilica_ilm`` on the
partitions' final views and GDS (S58's slice, EC40 with HS2).

The top's sign-off run (S60) was under way at the commit that first
recorded this round; flat timing, the tap report and the top's drop
script had not run on this round's layout.

4 Before and after
==================

The figures that the round set out to mend, before (twelfth round) and
after (this round's runs):

.. table:: Before and after

   ====================================  ==========================  =============================
   Figure                                Before                      After
   ====================================  ==========================  =============================
   slice sign-off                        OPEN (S53)                  PASS (S58)
   slice routing violations              5 (S53)                     0 (S58)
   slice LVS shorts                      1 (S53)                     0 (S58)
   slice setup / hold                    +3.8 / +1.3 ps (S53)        +4.3 / +3.9 ps (S58)
   slice ``lkp_*`` output hold           met (S53)                   +3.4 ps at FF (S58)
   slice global route overflow           60 (R31)                    0 (R32)
   slice utilization                     55.08% (R31's ECO)          54.77% (S58), miss
   top global route overflow             264 (RT18)                  25 (RT19)
   top router violations                 2 (S55)                     1 (RT19's router report)
   H-tree taps on the final views        24.2 / 25.0 ps (TR12)       12.7 / 15.2 ps (EC43's own
                                                                     extraction, before swaps)
   ====================================  ==========================  =============================
