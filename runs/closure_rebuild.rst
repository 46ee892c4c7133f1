.. ===========================================================================
.. closure_rebuild.rst : make signoff with the closure floorplan
.. ===========================================================================

=======================
Closure rebuild
=======================

``make signoff`` was started from a fresh clone of commit 7e9077c, with
``build/`` a link to an empty folder. The partitions were built side by
side at seven threads each. This record holds what had finished when the
results below were taken; the rest of the run is described at the end.

1 Slice (runs R8 and S10)
=========================

Global routing of the slice left 216 overflowed edges after its 40
iterations (first pass 2,978), north-south in the node channel where its
wiring turns east into the corridor. Detailed routing ended its ten passes
with 265 violations (first pass 1,310), 172 of them in the channel and at
the corridor's mouth near (20 to 26, 42) um, in 73 minutes::

   [INFO DRT-0199]   Number of violations = 265.
   107 Short, 76 Lef58EolKeepOut, 41 Metal Spacing, 19 Lef58CutSpacingTable,
   18 Lef58SpacingEndOfLine, 4 Cut Short

``signoff run signoff/ilm_slice.toml -j 3 --record`` (run S10) gave
SIGNOFF FAIL, 20 checks passed. It failed on two pending rows that no
longer fail (the port skew of ``reset_n_local`` and the scan port buffers,
both now removed from the pending list), and its open items are below.

.. table:: Slice, first pass and closure rebuild

   ===========================  ==================  ==================
   Figure                       First pass (S7)     Rebuild (S10)
   ===========================  ==================  ==================
   global route overflow        2,978               216
   router violations            1,310               265
   setup, SS                    -300.0 ps           -46.9 ps
   hold, FF                     -211.4 ps           -105.9 ps
   hold endpoints, FF           537                 474
   slew                         0.556 ns, 114 pins  0.457 ns, 43 pins
   port skew                    44.6 ps (miss)      pass
   lvs shorts                   43                  19
   IR drop, VDD and VSS         1.01%, 0.71%        1.12%, 1.03%
   hold buffers (share)         9.75%               7.25%
   utilization                  56.39%              53.61%
   power                        43.13 mW            42.61 mW
   ===========================  ==================  ==================

The sign-off's worst paths::

   fail setup/func/SS: -0.046941 ns (at least 0), read_slot[2]$_DFF_P_/QN
        to s7_slot[277]$_SDFF_PP0_/D; 245 of 6013 endpoints miss
   fail hold/func/FF: -0.10592 ns (at least 0), s5_slot[293]$_DFF_P_/QN
        to read_slot[293]$_DFF_P_/D; 474 of 6013 endpoints miss
   fail drop/VDD: 1.1177 % (at most 1), 7.82 mV at clkbuf_1_1__f_s6_clk

The hold misses are stage transfers between gated branches (stage 5 to
stage 6) whose routed arrivals differ from the tree stage's, and scan
hops. No level has timing repair after routing yet; the ECO script of the
closure trials is the next step there. The router's violations, the DRC
markers and the LVS shorts all sit at one place, the corner where node B's
lower macro meets the corridor, where a partial blockage is to
lower the cell density (trial SF11 made it too early, before the tap cells).

2 Expansion partition (run R9)
==============================

Global routing left no overflow, and its repair step on the global route
estimated setup at -27.8 ps and hold at -19.1 ps. Detailed routing fell
from 11,356 violations in its first pass to 1,474, 1,111 and 9 in the next
three and ended its twenty passes with one, in 2 hours 3 minutes (first
pass 67)::

   [INFO DRT-0199]   Number of violations = 1.
   violation type: Short
        srcs: inst:u_lane1.u_binding.u_macro net:u_lane1.s10_stack\[214\]
        bbox = (19.8420, 77.2320) - (19.8970, 77.2560) on Layer M4

The short is at lane 1's macro pin edge. The routed partition holds 7,012
hold buffers, 11.27% of its cell area, against 5,400 (8.92%) after its
tree in trial SE2: the repair on the global route added about 1,600. Its
utilization is 54.95%, inside the window (first pass 58.76%).

The partition's sign-off run in ``make signoff`` (run S11) had finished
its timing, electrical, IR and routing checks when these results were
taken::

   fail setup/func/SS: -0.058567 ns (at least 0), lkp1_stack[198] to
        u_lane1.s9_stack[198]$_DFF_P_/D; 7 of 20886 endpoints miss
   fail hold/func/FF: -0.013525 ns (at least 0), scan_in[5] to
        u_lane3.s11_handle[29]$_DFF_P_/SI; 7 of 20886 endpoints miss
   fail slew/func/SS: 42 pins over; worst u_lane3.s10_stack[225]$_DFF_P_/SE
        0.3436 ns (at most 0.32)

The drop is now within the 1.0% share, and the LVS shorts, the scan port
buffers and the router's shorts of the first pass are gone, so those
pending rows were removed; each of the four had failed only as a pending
row with nothing under it.

3 What did not run
==================

The top level, its sign-off, the rest of the expansion partition's
sign-off, the project's checks and the hand-off views of this rebuild had
not finished when the results were taken. The top's global route on the
routed partitions' views (run R10) had ended and its detailed route was
running. Global routing left 332 overflowed edges (first pass 389), 149 of
them on M6 and 99 on M7; of the 151 in its congestion report, 111 are
east-west in the north strip, which thus stays the top's congestion::

   M6              577490        127240           22.03%             3 /  1 / 149
   M7             1055613        380669           36.06%             1 /  2 / 99
   Total          3038409       1136665           37.41%             7 /  4 / 332
