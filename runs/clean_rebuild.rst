.. ===========================================================================
.. clean_rebuild.rst : make signoff from a clean checkout
.. ===========================================================================

=============================
Rebuild from a clean checkout
=============================

``make signoff`` was run on a fresh clone of commit 4fae07d, with its build
folder linked to an empty folder, while the second-pass trials ran beside
it. It builds both partitions side by side (7 threads each), writes their
views one corner per session, then runs the partitions' sign-off (two
cores each) while the top is built (14 threads), then the top's sign-off
and the project's checks. Run names: R5 (slice), R6 (expansion partition),
R7 (top), S7, S8 and S9 (their sign-off runs).

1 What the first attempts found
===============================

The first start stopped at once: under ``make -j2`` the flow's own make
inherited the job server and ran its floorplan SDC copy ahead of the
floorplan step, which has no rule of its own for that file ("No rule to
make target ``2_1_floorplan.sdc``"). The flow's make now runs with ``-j1``
(commit 4fae07d). The final ECO stage now runs once per fill, so that the
views do not revisit a routed level.

2 Partitions
============

.. table:: Partitions rebuilt from a clean folder

   =====  ==============  =================================  ============================================
   Run    Level           Result                             Against the stage-by-stage build
   =====  ==============  =================================  ============================================
   R5     ilm_slice       1,310 router violations after      equal to R3 (14,222 after the first pass,
                          passes 0 to 10, 2 h 01 min         1,700 after the fifth, as R2 and R3)
   R6     ilm_expansion   67 violations after 20 passes,     equal to R1
                          2 h 02 min
   S7     ilm_slice       SIGNOFF OPEN, 21 pass; setup       every figure equal to S4
                          -300.0 ps, hold -211.4 ps,
                          power 43.131 mW
   S8     ilm_expansion   SIGNOFF OPEN, 22 pass; setup       every figure equal to S6
                          -31.7 ps, hold -32.0 ps, IR
                          0.88% and 1.02%
   =====  ==============  =================================  ============================================

The slice routed on 7 threads gave the same violation count and the same
sign-off figures as on 10 threads (R3, S4).

3 Top
=====

The top was built on the routed partition views (R7). Its global route
left 389 overflowed edges (442 on the tree-stage views, run G6), and three
passes of detailed routing left 2,847 violations (2,636 in R4). Its
sign-off run S9 ended SIGNOFF FAIL with 20 checks passed:

- macros and clocks failed only on pending rows under which nothing fails
  any more ("remove the row"): the slice's LEF now matches its routed view,
  and no clock pin is over its slew limit. Both rows are removed.
- record failed on ``setup_slack_ns``: -0.17394 ns against the -0.2222 ns
  recorded from S5, which ran on the tree-stage views. The record row is
  the sign-off's own and is written by a full run with ``--record``; none
  has been made since.
- routing, ir, drc, lvs, slack, electrical and levels are open, each
  under its pending row, whose figures now come from S9: setup -111.6 ps
  at SS (-222.2 ps in S5), output setup -173.9 ps, hold -28.0 ps (SS) and
  -43.5 ps (FF), slew 0.721 ns, port skew 55.7 ps, IR 19.48% and 17.21%,
  145 shorts.

Every miss of the design is thus on the pending list. The run took 88
minutes on 4 cores, the last ten beside the project's checks.

4 Checks and hand-off views
===========================

The clone's ``make signoff`` stops after a failing sign-off run (the
target keeps going since commit 1d8b567), so ``make checks`` was run in
the clone by hand after S9, and ``make check-ir-share`` again once S9's
report existed (run V3):

.. table:: Project checks on the rebuilt levels

   ===========================  ======  =================================================
   Check                        Result  Figures
   ===========================  ======  =================================================
   floorplan, utilization       pass    47.76% and 48.52% placed; chains, pins, macros
   SLVT share                   pass    12.7%, 4.4%, 2.0%
   hold-buffer share            fail    9.75%, 12.65%, 9.22%; whole block 10.74%
   flat timing, slow            fail    setup -300.0 ps, hold -193.2 ps, skew 282.7 ps,
                                        insertion 763.9 ps
   flat timing, fast            fail    setup +2.0 ps, hold -211.4 ps, skew 264.8 ps,
                                        insertion 569.3 ps
   tap spread                   pass    within 20 ps at both corners
   IR share                     fail    20.49% (VDD) and 18.23% (VSS) through a partition
                                        and the top
   four-state simulation        pass
   scan shift                   pass    34 chains, 25,940 flops
   ===========================  ======  =================================================

``make handoff`` then wrote GDS, LEF, Liberty at three corners, netlist,
SPEF and SDC of every level to ``build/handoff``. Started once while S9
ran, it made the flow's finish step merge the top's GDS again (the same
content; S9's drc had cut its windows before); it now takes the views
target, which does not revisit the stages.
