.. ===========================================================================
.. design_review.rst : review of the Pilica-ILM plan
.. ===========================================================================

========================
Pilica-ILM Design Review
========================

1 Scope
=======

The implementation plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below came with a failing
case worked through the plan. The plan was then fixed, and the fix is part
of the specification. A second reading of the plan against the requirements
found four more cases in the stack rewrite and in reset, listed in
section 3. The covering test names a run of the testbench (``+test=`` name)
or a project run, and says when it has not yet been run.

2 Findings of the first review
==============================

The findings and their status are listed below.

.. table:: First review

   ====  ===========================  ========  ===================================================  ===================================================
   Row   Finding                      Severity  Fix                                                  Covered by
   ====  ===========================  ========  ===================================================  ===================================================
   R1    Valid bits behind stage      serious   Only payload registers are gated. Valid bits,        bench runs idle_gaps (one result per header after
         clock gates                            ready, range and mode registers and reset state      bursts and gaps, reset while idle, traffic after a
                                                use the ungated clock.                               configuration packet)
   R2    Command in the bubble slot   serious   Command bit in hdr_* set only by the top's           bench run config_lanes (depth 15 on lanes 1 to 3
         looks like a depth-15                  decoder; depth 15 on lanes 1 to 3 is a drop with     next to packets, every copy read back), punts
         header                                 reason 3.
   R3    Binding entry too wide at    serious   No count field; label 3 marks unused slots; pipe     model unit tests at N = 3, 4 and 5; bench runs
         five labels                            values in mode registers. Bit maps in the            binding (every list length) and sweep (errors
                                                specification, section 3.5.                          at every bit, labels one bit from null)
   R4    Descriptors lost in a        serious   Descriptor stages have no reset; minimum reset of    bench runs reset_traffic and reset_random, which
         reset                                  four cycles.                                         check every descriptor and its latency
   R5    Ready stayed high after      serious   Assertion at edge R + 4 and release at Q + 4 are     bench runs reset_traffic, reset_random (minimum
         rst_n fell                             stated; ready rises after every partition has left   length, random start, access in the first cycle
                                                reset.                                               after ready rises)
   R6    Hold budget at crossings     serious   Minimum input delay holds tap spread, tree           hold-buffer area script on the first trees (slice
         left out tree tolerance                tolerance, port skew, OCV and 6 ps; hold-buffer      9.75%, expansion 12.65%, over the limit); flat
                                                area measured from the first tree.                   timing written, not yet run on routed levels
   R7    Slice too small for its      serious   Floorplan re-derived from the first synthesis with   utilization and floorplan scripts on the placed
         cells                                  8% reserved for the tree and hold buffers; the       databases (in CI for the expansion partition)
                                                slice is now 59.1 x 118 um (specification, 10.2).
   R8    Configuration cost five      minor     Command formed on lane 0's input path; only lanes    bench run config_lanes (FIGURE config_slots_lost)
         slots                                  1 to 3 get a bubble.
   R9    Crossing budget split        minor     40/40/10 with 10% kept for clock terms.              partition SDC (60% at -max); flat timing at SS
         45/45/10                                                                                    written, not yet run on routed levels
   R10   Partition origins off the    minor     Origins on the 0.048 um pitch; a mirrored slice's    floorplan check script (partition pins on the
         M4/M5 grid                             east edge half a pitch off it, which puts its pins   top's tracks)
                                                on the top's tracks.
   R11   scan_out without output      minor     In func, scan_in takes the header budget and         signoff run --early on every level
         delay in func                          scan_out the result budget.
   R12   Two utilization figures      minor     The specification names the figure and the script    utilization script, seen to fail on a bad input
                                                that measures it.
   ====  ===========================  ========  ===================================================  ===================================================

3 Cases of the second reading
=============================

The four cases below held for the plan. Each is settled in the
specification and covered as listed.

.. table:: Second reading

   ====  ===========================================  ========  =======================================================  ===========================================
   Row   Case                                         Severity  Fix                                                      Covered by
   ====  ===========================================  ========  =======================================================  ===========================================
   S1    Two pops lose the TTL and TC of the first    serious   The slice applies the popped entry's model to L1         model unit tests; bench runs binding and
         label: a local L0 with TTL 59 and a binding            before L1 is resolved and sends the working TTL and      punts
         L1 with TTL 64 pushed TTL 63, not 58                   TC on lkp_*. Explicit null uses the uniform model
                                                                (specification, section 4.3).
   S2    A local pop that removes the last label      serious   End of stack: forward, depth 0, strip 1, next hop 0,     model unit tests; bench run punts
         had no defined result                                  flag bit 5. L1 is never examined when the depth is
                                                                below 2 (section 4.5).
   S3    A reset during a table write leaves the      serious   Tables survive reset; a write that was not               bench run reset_write (reset in each cycle of
         copies different                                       acknowledged must be repeated before the ranges are      a write, every copy read back, the write
                                                                enabled again (section 7).                               repeated)
   S4    The stack and TTL returned with a punt       serious   A punted or dropped header keeps its received window,    model unit tests; bench run punts
         were not defined                                       depth, TTL and TC with strip 0 (section 4.7).
   ====  ===========================================  ========  =======================================================  ===========================================

4 Review of the slice floorplan
===============================

The slice floorplan of the specification, section 10, was redesigned from
its data flow for the closure pass. Before it was built, a reviewer who had
no part in it was given only the requirements and the new floorplan
section and tried to break it with worked cases: track counts at every
cut, pin positions, the four slice contexts and the mirrored slices. The
findings and what became of them are listed below.

.. table:: Slice floorplan review

   ====  ===========================  ========  ===================================================  ===================================================
   Row   Finding                      Severity  Fix                                                  Covered by
   ====  ===========================  ========  ===================================================  ===================================================
   F1    Corridor over capacity: the  serious   Tried: node B's and the adjacency pair's upper row   global route of trials SF8 and SF10; the overflow
         node read data and node                moved up 4.32 um, for a corridor of 12.0 um (trial   left by SF8 is open (records, closure trials)
         registers need 176 of its              SF10). The overflow rose from 69 to 190 edges after
         268 usable tracks before               20 iterations, north-south in the channel at the
         any logic, and 128 raw                 corridor's mouth, so the corridor is not what
         macro outputs cross node               binds; not taken. Open: keeping the bank select
         B's column                             and its registers in the channel needs a region,
                                                which the placer blocks for every other cell
   F2    East strip dense: 1,800      moderate  Measured, not changed. Routed, the strip's cells     global route of the trials (no overflow in the
         slot registers take about              take 60.9% of its row area (run R15, rows east of    strip); ``scripts/row_density.tcl`` on R15's
         66% of the strip's area                the adjacency macros, x 50.84 to 62.23 um; 58.1%     final database
                                                over the whole slice), and the strip routed
                                                without overflow. A region for stages 4 and 5 in
                                                the band's east part was not tried
   F3    East-west cuts count M5      moderate  Done: the cut table splits each cut's tracks into    ``scripts/cut_table.tcl`` on run R12's placed
         over macros that nets                  rows free of macros and M5 over macros, takes off    slice (specification, section 10.3): row 1 520
         cannot reach: 69% and 72%              the tracks by the rails and straps, counts over a    nets on 1,418 reachable tracks (37%, 41% with the
         use, not 28% and 29%                   macro only M5 that reaches rows on both sides of     reserve), row 0 380 nets on 946 (40%, 45%), where
                                                the line, and gives the use against the reachable    no M5 over the lower macros reaches a row south of
                                                tracks with and without the router's 10% reserve.    it; the raw columns stay (28% and 20%)
                                                The reachable use is 37% and 40%, not the 69% and
                                                72% of the finding
   F4    Section 10.6 kept the first  moderate  Origins, widths and edges renewed (62.232 um =       specification, section 10.6
         pass's coordinates                     2,593 x 0.024 um, 155.76, 217.992, 72.576 um)
   F5    Outlines rest on fewer hold  moderate  Outline table now holds the growth measured at the   floorplan check in CI (placed utilization inside
         buffers; the die has 57 um2            tree stage of the trials (14.1% and 16.5%), and      the target window divided by 1.15); routed
         to spare                               the floorplan check allows 15%                       utilization of the rebuild
   F6    Pin access by straps and     moderate  Done for the slice. M5 pins keep clear of the        detailed route of runs R18 and R19 (14 and 0
         macro edges undefined                  straps counted from the core corner (the first       router violations); sign-off run S17 (routing
                                                pass's script counted from the die corner and put    and drc pass); expansion partition: ECO runs
                                                34 of the slice's 328 M5 pins within 0.05 um of a    EC11 and EC13 (router violations 4 to 0),
                                                strap). A strap pair 1 um from the adjacency         sign-off S25 (routing and drc pass)
                                                macros' east edge left 14 router violations
                                                between the two (trial R18); at 2.5 um, the
                                                middle of the rails' span, none (run R19). In
                                                the expansion partition the 2 markers at a
                                                binding macro's pin edge (run S19) are mended
                                                by the post-route ECO, which routes the nets
                                                that the router's report names again; the pin
                                                edge itself is unchanged
   F7    Slice clock pin inside the   minor     Done: the lookup pins leave the tracks within        ``flow/scripts/plan.tcl`` (lookup and result
         lookup pin span                        1.0 um of the slice's clock pin free, and the        heights); the routed top's violations at the
                                                expansion partition places its lookup inputs and     clock pins are to be read from the top's route
                                                results at the same heights, so the clock track is
                                                free on both sides of the channel
   F8    Header path differs between  minor     Open. Slices 1 and 3 get their headers over the      flat timing of the rebuilt block in all four
         the slice contexts                     row channel; the budget covers the longer route,     contexts
                                                hold the shorter
   F9    Scan connection at the top   minor     Chains of every level are stitched to the top's 34   scan shift simulation through every chain; the
         and the scan_out miss                  scan ports (section 10.7); scan paths are timed in   S9 miss is a function-mode path
                                                both modes, so the expansion's scan pins now face
                                                the top's scan ports
   F10   Expansion clock tap off the  minor     The H-tree's far-channel branch serves the           tap report of the routed top (tap spread within
         H-tree's symmetry                      expansion tap with padding to the common arrival     20 ps at SS and FF)
   ====  ===========================  ========  ===================================================  ===================================================

Since this review, the overflow of F1 is gone: with node A's and node B's
lower macros turned over, the read data of all four node macros leaves
next to the corridor's mouth, and the slice's global route ended without
overflow (trial SF12, run R11). The bank select still stands east of node
B. F10's padding now covers every tap: each early tap gets a pad ahead of
its buffer, and the taps spread over 10.9 ps at SS and 10.1 ps at FF at the
tree stage (trial TP2); the routed top is not yet measured.

5 Review of the turned macros, north pins and scan runs
=======================================================

A reviewer who had no part in them was given the requirements and the
specification's sections on the slice, the pins and the scan chains, with
the integration notes' pin section, and asked to break three changes: the
turned lower node macros, the top's north pin plan with lanes 2 and 3 in
the mirrored field order, and the scan re-order in runs of 32 with delay
cells behind each scan input. The findings are below.

.. table:: Review of the second closure round

   ====  ===========================  ========  ===================================================  ===================================================
   Row   Finding                      Severity  Fix                                                  Covered by
   ====  ===========================  ========  ===================================================  ===================================================
   G1    Stated dimensions stale:     minor     Figures corrected in the specification, section      floorplan check in CI (macros in their planned
         node A's macros are 0.024              10.3; the gap holds no row or track, and a smaller   orientations, no overlap)
         um apart, the band over                one would put the upper macro's pins off track
         node A 28.792 um, the
         corridor 7.656 um
   G2    North field order of lanes   major     Open. The plan fixes the order of the lanes and      interfaces, section 1 (the mirrored order is
         2 and 3 differs from lanes             the bus, not of the fields inside a lane; the        stated there); not yet agreed at chip level
         0 and 1; a parser with one             mirrored order is stated as the block's interface.
         order for every lane moves             If the parser keeps one order, the reversal falls
         the crossing into the                  in the chip's channel, or must go inside the top
         chip's channel
   G3    Pins said to stand 0.096 or  minor     Not a fit problem: the placed pins use adjacent M5   trial TP1's placed database: 1,689 north pins on
         0.144 um apart cannot fill             tracks where needed (6 pairs 0.048 um apart, 1,144   free tracks, gaps of 0.048 to 0.192 um
         the spans                              at 0.096, 260 at 0.144, 236 at 0.192); the pitch
                                                statement of the integration notes is corrected
   G4    Header wires do not drop     minor     Text corrected: no wire of a lane crosses another    flat timing of the rebuilt block in all four
         straight: a lane's pins                of its lane, and each jogs east-west by up to about  contexts (not yet run)
         span 30.4 um and the                   30 um; the slice's header budget covers the jog
         slice's 53.2 um
   G5    The late capture between     minor     Text corrected to the two runs' spread; the order    hold at both corners in sign-off
         runs is bounded by two                 stays set at the fast corner, where hold binds
         runs' spread, and the order
         is set at FF only
   G6    The sort could end a chain   none      Not a fault: the re-order keeps each chain's first   ``flow/scripts/scan_reorder.tcl`` (the first and
         on the synchronizer's                  and last flop, so the stitching's rule on the last   last flop stay in place)
         first stage                            flop holds
   ====  ===========================  ========  ===================================================  ===================================================
