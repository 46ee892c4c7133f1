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
