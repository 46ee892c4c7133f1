.. ===========================================================================
.. closure_round14.rst : every level built again from an empty build folder
.. ===========================================================================

==========================
Closure, fourteenth round
==========================

The build folder of the thirteenth round (record, closure thirteenth
round) was not on the machine, so every database of that round was gone:
the slice's S58, the expansion partition's EC40 with HS2 and the top's
RT19. Every level was built again from synthesis, from an empty build
folder, at commits fc30621 to f4b2b5c, whose changes before the
post-route stages are none (the ECO's new steps 7 and 8 run only where
``ILM_ECO_STEPS`` names them). The RTL, the constraints, the limits and
the lookup crossing's budget are unchanged. The sign-off command was at
version 1.6d. Every figure names its run; runs are listed in
``runs/index.rst``.

The thirteenth round's sign-off runs S59 (expansion partition) and S60
(top) did not finish with a result that was kept before the machine was
replaced; S59's ``--record`` left in ``runs/signoff.csv`` the figures of
EC40 with HS2 (setup +1.7 ps, hold -1.0 ps at FF, 67.98 mW), a database
that is gone. That file is renewed by this round's runs.

Threads: 7 for each partition to detailed routing and for the slice's
post-route stages, 4 for the expansion partition's post-route stages,
4, 6 and 8 for the top's tree, global route and detailed route, 8 for the
top's ECO. All three routers ran side by side with the ECOs, on 15 cores,
so every stage took about twice its time of the earlier round.

1 The slice (R34 to S61)
========================

The slice was built with the stages and settings of R32 to S58 and
reproduced them:

- R34 (``make -f flow/flow.mk NUM_CORES=7 finish-ilm_slice``): global
  route with no overflow, setup -4.45 ps and hold -10.78 ps after its
  repair (R32: the same); detailed routing to 4 violations (R32: 4).
- EC48, R34's post-route ECO in the same make: 228 cells changed, setup
  +2.8 to +4.3 ps, hold -17.5 to +0.8 ps, 4 to 1 router violations: kept
  (EC39: the same).
- RR7 (``ILM_REPAIR_AGAIN=1 ILM_REPAIR_NETS=1 ILM_REPAIR_KEEPOUT=1 make
  -f flow/flow.mk NUM_CORES=7 eco-route-repair-ilm_slice``): the track of
  the last violation held clear on M4 at (25.565, 80.784) um as in RR6;
  64 violations after the first pass, 0 at the end: kept. A first try at
  four threads was stopped after six passes and 45 minutes at 5
  violations; the router's result depends on its thread count.
- CR2 (``make -f flow/flow.mk NUM_CORES=7 eco-clock-regroup-ilm_slice``):
  four leaf nets routed again in 1,708 s with no violation and no net
  without wires: kept (CR1: the same four nets).
- EC49 (``ILM_ECO_ROUTER_REPORT=5_2_route_regroup_drc.rpt ILM_ECO_STEPS=4
  ILM_ECO_HOLD_MARGIN=1 make -f flow/flow.mk NUM_CORES=7
  eco-route-again-ilm_slice``): 28 cells changed, 56 nets routed again to
  no violation; setup +2.3 ps, hold -20.3 to +3.9 ps: kept (EC45: the
  same). Finished by ``make finish-routed-ilm_slice`` and ``make
  views-ilm_slice``.

On EC49's final database the project's scripts read: 11,653 cells,
hold buffers 8.49% (limit 10%), SLVT share 14.5% (limit 32%),
utilization 54.77% (window 50 to 54%: a miss, the same figure as S58's
database; the flow's 1,441 hold cells after its global route and the
ECOs' delay cells).

S61 (full sign-off, five threads, ``--record``) on this database: see
section 5.

2 The expansion partition (R35 to S62)
======================================

- R35 (``make -f flow/flow.mk NUM_CORES=7 finish-ilm_expansion``):
  detailed routing to 3 violations (R33: 3).
- EC50, R35's post-route ECO in the same make: 215 cells changed, 431
  nets; setup -6.2 to +2.3 ps, hold -31.9 to -4.0 ps, 3 to 0 violations:
  kept (EC40: the same).
- EC51 (``ILM_ECO_STEPS=4 ILM_ECO_HOLD_MARGIN=2
  ILM_ECO_ROUTER_REPORT=5_2_route_eco_drc.rpt make -f flow/flow.mk
  NUM_CORES=4 eco-route-again-ilm_expansion``): 21 delay cells, 42 nets
  routed again to no violation; setup +2.1 to -1.6 ps, hold -3.9 to -2.3
  ps on its own extraction, set aside by its own check for the setup
  loss (EC46: the same), then taken as the routed database by ``make
  -f flow/flow.mk eco-adopt-ilm_expansion`` (new target, commit fc30621)
  so that the threshold swaps win the setup back on the finished
  database; finished by ``make finish-routed-ilm_expansion``.
- SW2 (``make swap-ilm_expansion``) and HS3 (``make
  swap-hold-ilm_expansion``): see section 5.

3 The top (RT20) and its post-route ECO (EC52)
==============================================

RT20 (``make -f flow/flow.mk NUM_CORES=4
ILM_ABSTRACT_ROOT=build/abstract_cts cts-pilica_ilm``, the global route
by ``flow/scripts/global_route_open.tcl`` at six threads and ORFS's
detailed route at eight, on R34's and R35's tree views from ``make
abstract-cts-LEVEL``): setup -52.30 ps and hold +3.09 ps after the
global route's repair (RT19: the same); detailed routing in 9,555 s to 1
violation, an M2 spacing to ``u_expansion``'s edge at (72.563, 19.890)
um (RT19: the same).

Probes on RT20's global route (``openroad`` on ``5_1_grt.odb``, one
thread) found the causes of the two listed misses:

- Setup: the worst path, -52.3 ps, runs from ``scan_in[16]`` on the west
  edge at (0, 128.4) um to ``u_slice2/scan_in[2]`` at (160.5, 248.7) um:
  the placer put the port's input buffer ``input1700`` in the north-west
  corner, 121.7 um from its port (67.4 ps on the port's wire), and it
  drives 158 um to the slice (76.8 ps); the slice's own setup time at
  that pin is 90 ps. The next worst endpoints are 8.7 ps and less.
- Slew: 53 pins over the limit on the global route, every one a
  ``res2_stack`` output port: the output buffers stand in the east
  channel, about 100 um from their ports on the south edge, and drive
  that wire alone (``res2_stack[88]`` at 635.7 ps behind a BUFx3). A
  BUFx12f in its place left it at 537.4 ps there.

The post-route ECO took two new steps for these (commits f4b2b5c and
the next; ``flow/scripts/eco_ports.tcl``): step 7 moves an input port's
buffer next to its port and puts repeaters at equal steps on the long
nets of failing setup paths, on the free rows nearest an L-shaped route;
step 8 puts repeaters ahead of output ports over their slew limit and
gives their drivers the strong master of their family.

- EC52 (``make -f flow/flow.mk NUM_CORES=8
  ILM_ABSTRACT_ROOT=build/abstract_cts ILM_ECO_STEPS="7 8 2 3 4"
  eco-route-pilica_ilm``, on the tree views): 31 repeaters on 20 nets of
  failing paths, 84 repeaters ahead of output ports and 58 stronger port
  drivers, 31 delay cells; 206 cells changed, 315 nets routed again to no
  violation (1 before); slew pins 122 to 82, hold -12.7 to -6.3 ps, but
  setup -47.3 to -257.8 ps on its own extraction: set aside by its own
  check. The cause of the setup loss was not analysed in this round.

The top stays at RT20's router database. It was not finished on the
partitions' final views, and its sign-off, flat timing, the tap report
and the drop script did not run in this round: the rebuild of every level
took the round's time.

4 Not run in this round
=======================

- The top's finish on the final views, its sign-off, its hold-buffer and
  SLVT shares and its power.
- Flat timing (skew, insertion, lookup crossing, SRAM paths), ``make
  tap-report`` and ``make check-top-ir``.
- A post-route ECO of the top with steps 6, 2, 3 and 4 alone (EC43's
  settings).

5 Sign-off
==========

S61 (the slice, on EC49's finished database) had passed 24 checks when the
machine was replaced; no result of it was kept. The expansion partition's
SW2, HS3 and S62, and the top's finish and sign-off did not run in this
round. The next round built every level again (record, closure fifteenth
round).
