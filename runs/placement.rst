.. ===========================================================================
.. placement.rst : first placements of every level
.. ===========================================================================

=======================================
Run record: first placement of each level
=======================================

The first placements of the two partitions (run P1) met setup in the slice
by a few picoseconds but missed it by 253 ps in the expansion partition.
Both worst paths started at ``scan_en``::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_lane2.s9_stack[209]$_DFF_P_
                 532.8  532.8 v input external delay
                  99.6    3.8 1051.6 v u_lane2.s9_stack[209]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                            -253.3   slack (VIOLATED)

The flow's constraints leave ``scan_en`` free, so that shift paths get hold
repair, and had given it the 60% crossing budget. ``scan_en`` reaches the SE
pin of all 10,153 scan flops, and in the functional mode it is held at 0 by
case analysis, so the budget timed a path that no mode uses. ``scan_en``
changes only between cycles of the test clock, so the flow's constraints now
give it no outside delay (specification, section 13.1). The sign-off modes
keep their case analysis and are unchanged. In run P2 both partitions met
setup with margin, and the expansion outline was narrowed from 11,293 to
10,935 um2 beside the macros to bring its utilization into the placed window.

.. table:: Partitions before and after

   ==============  ==============  ==============  ==============  ==============
   Level           WNS P1 (ps)     WNS P2 (ps)     Util. P1        Util. P2
   ==============  ==============  ==============  ==============  ==============
   ilm_slice       -3.4            +145.8          47.94%          47.94%
   ilm_expansion   -253.3          +75.9           47.51%          49.15%
   ==============  ==============  ==============  ==============  ==============

The first placement of the top (run P2) missed setup by 126 ps on the
descriptor outputs::

   Startpoint: u_south.u_desc_stage4.out_data[373]$_DFF_P_
   Endpoint: desc_out_data[373] (output port clocked by clk)
        1   10.7  247.3  296.2  408.5 ^ _06758_/Y (INVx1_ASAP7_75t_R)
                            -125.9   slack (VIOLATED)

The inverter that turns the scan flop's QN into Q drove a long wire to the
south pin. The stock placement repairs only slew, load and fanout, so a
hook after the resizer (``flow/scripts/resize_post.tcl``) now repairs setup
once before detailed placement legalizes the changes. With it the top
placed again (run P3) met setup with 16.2 ps to spare, and the floorplan
check passed every item on the top's database.

Not run at placement: hold (no clock tree), routing congestion, DRC and IR
drop.
