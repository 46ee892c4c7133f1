.. ===========================================================================
.. closure_round6.rst : threshold swaps on sign-off timing, H-tree routes
.. ===========================================================================

=====================
Closure, sixth round
=====================

The runs below followed the fifth round (record, closure fifth round). The
machine kept the build folders of EC10 (slice), EC13 (expansion partition)
and RT6 and RT7 (top), so the partitions' last step ran on their filled
databases in their worktrees at four threads. Every figure names its run;
runs are listed in ``runs/index.rst``.

1 Threshold swaps on sign-off's own timing (EC14, EC15, S28, S29)
==================================================================

After EC10 and EC13 each partition missed only setup, by 3.7 ps on two
header inputs of the slice (S24) and by 2.8 ps on two scan inputs of the
expansion partition (S25), where the post-route ECO had met both on its own
figures. A session that read the slice's final database, the slow corner
alone, the func constraints and sign-off's own parasitics of S24 gave
setup -25.2 ps, not -3.7 ps. The path report showed the cause: the input
budget counted from ``read_slot[1]`` (clock at 406.0 ps), where sign-off
counted from ``binding_limit[7]`` (384.5 ps). The constraints take the
register nearest the mean clock arrival as the ports' reference when they
are read, and the session had read them before the parasitics, so the
register was chosen on unextracted wires. Read after the parasitics, the
same session gave -3.718 ps, as sign-off did. The
post-route ECO read its constraints ahead of its parasitics in the same
way; it now reads them after (commit 77e0314).

The partitions' last step is now a threshold swap on the filled database,
timed on the sign-off command's extraction of that database, one corner
and mode a session as sign-off times them (``flow/scripts/eco_swap.tcl``,
``make swap-LEVEL``, which runs ``signoff --only parasitics`` first). A
proposal session at SS in func mode takes each endpoint under 2 ps and
swaps the cell on its worst path that gains most to the next faster
flavour of the same footprint, until the endpoint reaches 2 ps. Six
sessions (FF, TT and SS, func and shift) then keep a swap only where the
worst hold slack through the cell stays at 2 ps or more, or gets no worse;
a dropped swap is barred and a second round looks for another. The swaps
keep every wire, so no cell moves and nothing is routed again.

.. code-block:: text

   [INFO FLW-1006] hold3018 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L: setup at s2_handle[19]$_DFF_P_/D -3.7 to 28.4 ps
   [INFO FLW-1006] scan_port_buffer_scan_in_9_delay0 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L: setup at u_lane2.s10_stack[14]$_DFF_P_/SI -2.8 to 27.2 ps
   SIGNOFF PASS ilm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals
   SIGNOFF PASS ilm_expansion: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

In the slice six delay cells of the flow's hold repair, each on a header
input, went from RVT to LVT (EC14). In the expansion partition two delay
cells of the scan ports' buffers did the same (EC15). No hold check
dropped a swap. The full sign-off runs, with ``--record``, then passed
every check at both partitions.

.. table:: Partitions before and after the swaps

   ====================  ===================  ===================  ===================  ===================
   Item                  slice, S24 (EC10)    slice, S28 (EC14)    exp., S25 (EC13)     exp., S29 (EC15)
   ====================  ===================  ===================  ===================  ===================
   verdict               OPEN, 26 pass        PASS, 27 pass        OPEN, 26 pass        PASS, 27 pass
   setup, func SS        -3.7 ps              +2.1 ps              -2.8 ps              +2.4 ps
   hold, FF / TT / SS    +4.0 / 10.5 / 18.5   +4.0 / 10.5 / 18.5   +3.3 / 8.6 / 16.6    +2.2 / 8.6 / 16.6
   drop, VDD / VSS       0.44% / 0.48%        0.44% / 0.48%        0.51% / 0.54%        0.51% / 0.54%
   port skew, SS         9.1 ps               9.1 ps               32.1 ps              32.1 ps
   power, TT workload    42.63 mW             42.63 mW             66.09 mW             66.09 mW
   hold buffers          7.00%                7.00%                8.94%                8.94%
   SLVT share            15.6%                15.6%                4.8%                 4.8%
   utilization, routed   53.73%               53.73%               53.53%               53.53%
   ====================  ===================  ===================  ===================  ===================

The hold-buffer, threshold and utilization figures of S28 and S29 come
from ``make check-hold-buffers-LEVEL``, ``check-vt-share-LEVEL`` and
``scripts/utilization.tcl`` on the final databases of EC14 and EC15. The
layouts are those of EC10 and EC13 with other threshold flavours in eight
cells, so the routed pictures of the fifth round stand. Sign-off runs S28
and S29 were run at commit 864c61e in the worktrees of R19 and R21; no
``make signoff`` from a clean checkout has yet run the new step.

2 The top's drop tried again (S30)
==================================

The sign-off command's drop of the top had stood as a 'tool:' row: the
analyzer drew each partition's whole current at one point. In S26 it
counted the partitions with no power at all (``power_mw`` 31.58 mW, the
top's own cells), because the top read views that were not those of the
partitions' runs, and the stand-in ``scripts/top_ir.py``, which takes the
top's cells as the top's power less the partitions', stopped on a negative
figure. S30 (``--only power,ir`` on RT6, commit 9b38197) read the views of
the signed-off runs S28 and S29:

.. code-block:: text

   note: each ilm_slice counts with the 42.63 mW of its own run
   note: each ilm_expansion counts with the 66.09 mW of its own run
   fail drop/VDD: 6.7837 % (at most 1.5), 47.5 mV at u_expansion (109.434, 130.402)
   fail drop/VSS: 6.1311 % (at most 1.5), 42.9 mV at u_expansion (109.242, 130.388)

The worst point is the expansion partition's centre, where the analyzer
puts its current, so the row keeps its 'tool:' reason. The stand-in ran
again on S30's powers (``make check-top-ir``):

.. code-block:: text

   top_ir: power: slice 42.63 mW, expansion 66.09 mW, top cells 31.58 mW
   top_ir: VDD: top cells alone agree with the analyzer within 0.230 mV (2088 CG steps)
   top_ir: VDD: 1.69% (11.8 mV) against 1.5%: FAIL; top cells 11.8 mV at hold15609, partition pins 8.3 mV at u_slice3 Node_M5_162234_12954 (2005 CG steps)
   top_ir: VSS: 2.08% (14.6 mV) against 1.5%: FAIL; top cells 14.6 mV at u_north.lane0_stack\[232\]$_DFF_P_, partition pins 9.9 mV at u_slice2 Node_M5_216426_244770 (2066 CG steps)

This is a miss of the top's own grid: its cells in the north strip and
the west channel, not the partitions' pins, set the drop. It stands in
``signoff/pending`` under ``top_ir``.

3 Flat timing in both modes (FT5)
=================================

FT5 ran the flat timing script (``make flat-timing``) on RT6 with the
final netlists and parasitics of EC14 and EC15, at commit 9b38197, and the
shift runs again at 7bd9882. Each run took about a minute and under 2 GB.

.. table:: Flat timing, run FT5

   ===============  =====================  =====================  ================  ==========
   Mode, corner     Worst setup (ps)       Worst hold (ps)        Skew, insertion   No wire
   ===============  =====================  =====================  ================  ==========
   func, SS         -143.4 (220 endp.)     -31.9 (5 endp.)        169.1, 712.2      7 drivers
   func, FF         +73.5                  -30.2 (401 endp.)      139.4, 470.1      7 drivers
   shift, SS        +317.1                 -39.3 (8 endp.)        169.1, 712.2      7 drivers
   shift, FF        +358.0                 -30.2 (544 endp.)      139.4, 470.1      7 drivers
   ===============  =====================  =====================  ================  ==========

Two faults were found on the way. The 7 drivers without parasitics are
buffers that the placement's repair put on scan hops, which the scan
re-ordering after the tree (``flow/scripts/scan_reorder.tcl``) stitched
past, so that each kept only its own output and its net had no wire: 6 in
the top and 1 in the expansion partition, with 7 more buffers ahead of
them that drove only those. The re-ordering now removes such buffers
(commit 7bd9882); the routed databases predate it. In the shift mode the
script held ``scan_en`` at 1, and a clock gate whose SE is held at 1 passes
no rising edge in OpenSTA, so the first shift runs timed 779 of 25,943
flops (hold -24.5 ps at FF on 3 endpoints). The script now holds the scan
flops' own SE pins instead, which gave the shift rows above.

The worst hold at FF lies behind the south descriptor stage's tree:

.. code-block:: text

   Startpoint: u_south.u_desc_stage3.out_data[376]$_DFF_P_
   Endpoint: u_south.u_desc_stage4.out_data[376]$_DFF_P_
     2   67.6   11.1   17.4  313.8 ^ clkbuf_0_u_south.u_desc_stage4.data_clk/Y (BUFx24_ASAP7_75t_L)
    11   39.9   31.4  149.7  463.5 ^ clkbuf_1_0__f_u_south.u_desc_stage4.data_clk/Y (BUFx24_ASAP7_75t_L)
    17   15.5   12.4   30.4  493.8 ^ clkbuf_leaf_13_u_south.u_desc_stage4.data_clk/Y (BUFx24_ASAP7_75t_L)
                17.5    4.3  498.1 ^ u_south.u_desc_stage4.out_data[376]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -30.2   slack (VIOLATED)

A BUFx24 that takes 149.7 ps at FF into 39.9 fF drives a long detoured
wire: the local trees' upper levels run on M6 and M7 with the H-tree and
meet the same congestion (section 4).
