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

4 The H-tree routed first (trials GT1 and GT2, run RT8)
=======================================================

In RT6 the global router took H-tree branches up to 3.7 times their
length round the channels, which no balancing mends at both corners (RT7:
12.9 ps at SS, 39.0 ps at FF). The router has no priority for a net, and
it cannot mark a net that it does not know as changed (a net that was
special at its last full route stops OpenROAD with a segmentation fault in
``GlobalRouter::addDirtyNet``), so the tree cannot be routed first and the
rest incrementally. Trials on RT6's tree database at four threads, one
plain route (GT1, which reproduced RT6: overflow 231, 720,281 um) and the
working sequence (GT2), gave these lengths, as the router reports them:

.. table:: H-tree branch lengths at global route, um

   ===================================  =======  =============  =============
   Net                                  HPWL     plain, GT1     tree first, GT2
   ===================================  =======  =============  =============
   clknet_htree_branch_east             149.5    194.4          150.5
   clknet_htree_branch_centre_west      85.1     251.9          86.1
   clknet_htree_branch_centre_east      82.4     107.7          82.7
   clknet_htree_branch_north_west       63.5     236.6          65.5
   clknet_htree_branch_north_east       63.0     102.0          63.8
   all 192 H-tree nets                  1,280    1,966          1,467
   ===================================  =======  =============  =============

GT2 routes the tree alone with every other net marked special, which the
router skips and whose guides it keeps, blocks one track along each of the
tree's guides with an obstruction one wire wide, routes the other nets with
the tree marked special, then clears the obstructions and flags and reads
the routes of both passes back with ``read_global_route_segments``. Its
overflow was 221, and the taps spread over 18.6 ps at SS and 6.7 ps at FF
before any balancing (GT1: 67.1 and 59.1 ps). Once the routes are read back
the router's grid holds no usage, so the flow routes every net again the
same way after its repairs (specification, section 11.2; commit
66b97e4), and since FT5 showed the local trees' upper
levels detouring as well, those nets go with the tree (commit e84adea).

RT8 (commit e84adea) took RT6's placement, built the tree at eight threads
on the partitions' views of EC14 and EC15, and ran the global route with
its repairs.

.. table:: Top at global route, RT6 and RT8

   ==================================  =====================  =====================
   Item                                RT6 (plain route)      RT8 (tree first)
   ==================================  =====================  =====================
   tree nets routed first              none                   351 (1,165 tracks held)
   overflow, first route / final       231 / 231              17 / 11
   tap spread before balancing, SS/FF  64.2 / 63.4 ps         26.1 / 10.5 ps
   tap spread after balancing, SS/FF   not balanced           7.0 / 9.0 ps
   tap spread, final route, SS/FF      (RT7: 12.9 / 39.0 ps)  7.0 / 9.1 ps
   local trees' skew, SS               up to 146.5 ps (S26)   8.3 to 32.4 ps
   hold before repair                  -86.8 ps               -18.2 ps
   hold buffers added at global route  1                      319
   setup / hold after repair           -137.9 / -9.2 ps       -93.5 / +3.1 ps
   setup / hold, final route           n/a                    -139.5 / -1.2 ps
   ==================================  =====================  =====================

The tree stage itself was RT6's (2,464 hold buffers, taps 8.3 and 15.6
ps apart at SS and FF), and the re-ordering removed 10 buffers left without
a load. The global route stage took 23 minutes, where RT6's took about
three hours: the repair's incremental routes see no congestion.

The final route lost 46 ps of the repair's setup, since the repair timed
its new buffers' nets on routes that ignored congestion. Its worst
endpoints are the partitions' ``scan_en`` pins (-139.5 ps), which only the
flow's own constraints time, as its tree must fit one period, then the
result and descriptor outputs (``res2_handle[19]`` -121.5 ps,
``desc_out_data[32]`` -110.2 ps) and the north station's lane registers
(``u_north.g_lane[2].copy`` -70.9 ps), with about 160 pins over the slew
limit. RT8 went on to detailed routing at twelve threads.

5 The repair run again after the final route (RT9)
==================================================

RT8's final route undid part of its repair, since the repair had timed its
new buffers' nets on routes that ignored the congestion: setup went from
-93.5 to -139.5 ps, and about 160 pins came out over the slew limit, such
as an INVx1 at 533.6 ps of slew on the result output ``res2_handle[19]``:

.. code-block:: text

     2    1.8   34.9   66.7  680.9 v u_south.g_lane[2].handle[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   33.4  533.6  208.5  889.4 ^ _11757_/Y (INVx1_ASAP7_75t_R)
     1   34.5   93.6  141.3 1030.8 ^ place9020/Y (BUFx6f_ASAP7_75t_L)
     1   12.2   28.1  120.9 1151.7 ^ wire3908/Y (BUFx16f_ASAP7_75t_R)
                             -121.5   slack (VIOLATED)

The repair now runs once more after the final route (commit 13b5e20), and
only its own new nets keep routes that took no account of the congestion.
RT9 ran the global route stage again on RT8's tree database at four
threads:

.. table:: Top at global route, RT8 and RT9

   ==================================  =====================  =====================
   Item                                RT8                    RT9
   ==================================  =====================  =====================
   setup WNS / TNS, SS                 -139.5 / -10,204 ps    -92.1 / -5,483 ps
   hold, SS / FF                       -1.2 ps (worst)        +4.7 / +0.1 ps
   slew pins repaired after the        none                   112 (184 buffers)
   final route
   hold buffers of the second repair   none                   52
   tap spread, SS / FF                 7.0 / 9.1 ps           7.0 / 9.1 ps
   ==================================  =====================  =====================

The worst setup endpoints are still the partitions' ``scan_en`` pins, which
only the flow's constraints time.

6 The top routed with the clock first (RT8, sign-off checks S31)
================================================================

RT8's detailed route ran at twelve threads, from 07:38 to 09:16, and was
set to a lower priority once RT9's route started beside it at 08:38. The
router went from 14,818 violations after its first pass to 12 after its
twentieth (RT6: 18,917 and 17), all in the north strip: 5 end-of-line
keep-outs and 1 end-of-line spacing on M4, 5 metal spacings on M3 and M4,
and 1 short of ``_04676_`` to VDD on M4 at (34.2, 254.9) um. The filler,
final report and GDS steps followed without the post-route ECO. Sign-off
run S31 (commit dc3bf02, three threads, ``--only`` placement, macros, grid,
routing, power, ir, lvs and the timing checks, with levels; drc, the
function and logic groups and record not run) gave:

.. table:: The routed top, RT6 (S26, S27, S30) and RT8 (S31)

   ==============================  =========================  =========================
   Item                            RT6                        RT8
   ==============================  =========================  =========================
   router violations, shorts       17, 5                      12, 1
   setup, func SS (registers)      -141.0 ps, 226 endpoints   -98.9 ps, 173 endpoints
   output setup, func SS           -53.6 ps                   -194.5 ps (res2_handle[19],
                                                              the INVx1 of section 5)
   hold, SS / TT / FF              -12.0 / -9.6 / -30.2 ps    -11.4 / -10.4 / -13.1 ps
   port skew, SS                   97.6 ps (limit 44.4)       32.4 ps, passes
   clock skew, latency (own regs)  not recorded               56.1 ps, 595.0 ps
   slew pins over 320 ps, SS       420 (694.8 ps)             245 (788 ps at _07743_/A)
   LVS shorts                      8 (S27)                    5
   levels                          not run                    passes
   workload power                  31.58 mW (own cells)       267.92 mW (236.62 mW in
                                                              the partitions)
   ==============================  =========================  =========================

Two checks fail that are not on the pending list. ``macros`` finds the
partitions' LEFs of EC14 and EC15 different from those the layout was made
with in their obstructions on the threshold-implant layers: RT8 reused
RT6's placement, whose partition masters come from the LEFs of R19 and
R21, and the threshold swaps changed those layers' shapes. A top built on
the final views, as ``make signoff`` builds it, would not differ. The
``clocks`` and ``levels`` items under their pending rows now pass, so those
rows are removed.

The project's own checks on RT8's routed top: hold buffers 8.14% of the
top's cell area (``make check-hold-buffers-pilica_ilm``, RT6: 10.75%), SLVT
2.4%, and the routed tap report (``make check-taps``):

.. code-block:: text

   corner   taps                     earliest     latest     spread
   slow     all, at the tree            209.6      235.8       26.2
   fast     all, at the tree            134.2      146.4       12.2
   FAIL tap spread .../htree_taps_routed.csv: slow: spread 26.2 ps over 20 ps

At global route the same taps lay within 7.0 and 9.1 ps. After detailed
routing the west taps (slices 0 and 1, north-west and south-west) arrive
about 13 ps later and the expansion and centre-west taps about 9 ps
earlier, so the tap spread is still a miss at SS (RT6: 70.4 and 57.8 ps).
The insertion to the partitions' registers is 581 ps at SS against 595.

7 RT9 routed and its sign-off checks (S32)
==========================================

RT9's detailed route ran at twelve threads from 08:38 to 10:36, beside
RT8's until 09:16: 17,866 violations after the first pass and 2 after the
twentieth, both metal spacings on M3 in the north strip, with no short. The
filler, final report and GDS steps followed without the post-route ECO,
and S32 ran the same checks as S31 at six threads (commit bdca4ae).

.. table:: The routed top, RT8 (S31) and RT9 (S32)

   ==============================  =========================  =========================
   Item                            RT8, S31                   RT9, S32
   ==============================  =========================  =========================
   router violations, shorts       12, 1                      2, 0
   setup, func SS (registers)      -98.9 ps, 173 endpoints    -96.3 ps, 170 endpoints
   output setup, func SS           -194.5 ps, 21 endpoints    -54.4 ps, 13 endpoints
   hold, SS / TT / FF              -11.4 / -10.4 / -13.1 ps   -8.8 / -7.9 / -9.9 ps
   port skew, SS                   32.4 ps                    30.9 ps
   clock skew, latency (own regs)  56.1 ps, 595.0 ps          53.7 ps, 594.2 ps
   slew pins over 320 ps, SS       245 (788 ps)               151 (474 ps, scan enable)
   LVS shorts                      5                          3 (top nets into partitions)
   checks passed                   8                          10 (routing shorts, clocks
                                                              and levels among them)
   ==============================  =========================  =========================

RT9 is the top's best routed database. Its remaining misses are the
header inputs into the north station (-96.3 ps at SS), the result outputs
(-54.4 ps), hold at the partition crossings and header inputs (-9.9 ps at
FF), the scan-enable wiring in the north strip (151 slew pins), two
spacings at supply straps in the north strip, three top wires drawn into
partitions (LVS), the drop of the top's own grid, and the ``macros`` item
of the reused placement. Its taps were not measured on the routed wires,
nor was flat timing run on it.
