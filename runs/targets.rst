.. ===========================================================================
.. targets.rst : clock, hold-buffer and IR target checks
.. ===========================================================================

===========================================
Run record: target checks before the finals
===========================================

The clock-tree, hold-buffer and IR targets of the block are judged by the
scripts below, each run through ``mk/targets.mk`` and each exiting 1 on a
miss or on any input it cannot read. ``make targets`` runs all of them,
carries on past a failure and fails at the end. Every script takes the
stage from ``TARGETS_STAGE`` (``ILM_STAGE``), with the final stage as the
default. The limits used are listed in the table below.

.. table:: Checks and limits

   ======================================  ==================================  ==================================================
   Target                                  Script                              Limit
   ======================================  ==================================  ==================================================
   ``check-hold-buffers-LEVEL``            ``scripts/hold_buffers.tcl``        hold buffers under 10% of the cell area, every
                                                                               level and the whole block
   ``flat-timing-slow``, ``-fast``         ``scripts/flat_timing.tcl``         no negative setup or hold slack, skew at most
                                                                               100 ps, insertion delay at most 595 ps
   ``check-vt-share-LEVEL``                ``scripts/vt_share.tcl``            SLVT at most 32% of the standard cells of a level
   ``check-taps``                          ``scripts/tap_spread.py``           tap spread at most 20 ps at each corner
   ``check-ir-share``                      ``scripts/ir_share.py``             each level within its ``ir_drop_pct``, partition
                                                                               and top together at most 2.5% on each rail
   ``flat-views-LEVEL``                    ``scripts/estimated_views.tcl``     none (netlist and estimated SPEF before routing)
   ======================================  ==================================  ==================================================

No final database, netlist or SPEF existed during these runs, nor the top's
clock tree, its tap report or any sign-off run with the ir check. Every
figure below comes from placed databases and from the partitions' first
clock trees (``4_cts.odb``, slice written at 02:27, expansion at 02:16),
never from final data. ``make targets`` on the final stage therefore fails
today on every check, each with a missing file::

   FAIL hold buffers: database .../ilm_slice/results/asap7/ilm_slice/base/6_final.odb does not exist
   FAIL flat timing slow: build/flow/ilm_slice/results/asap7/ilm_slice/base/6_final.v does not exist
   FAIL tap spread: cannot read .../pilica_ilm/reports/asap7/pilica_ilm/base/htree_taps.csv: No such file or directory
   FAIL ir share: cannot read /work/main/build/signoff/ilm_slice/report.json: No such file or directory
   FAIL targets: check-hold-buffers-ilm_slice ... check-taps check-ir-share

Hold buffers
============

``repair_timing -hold`` names each buffer it inserts ``hold<N>``, as a hold
repair of a copy of the placed slice showed (299 buffers, all named so).
The flow logs cannot count them, because the RSZ-0032 line gives only the
last repair pass: the slice's tree log reports ``Inserted 32 hold buffers``
where the database holds 2,047. The script therefore counts by name, fails
when the logs report hold buffers and none is found, and fails when a cell
so named is not a buffer. No placed database holds a cell named ``hold<N>``.

Both partition trees miss the limit, and so does the whole block with the
placed top, whose hold is not yet repaired. The figures are given below.

.. table:: Hold buffers after the partition trees

   ==============================  ========  ===================  ==========================  =======
   Database                        Buffers   Area (um2)           Masters                     Share
   ==============================  ========  ===================  ==========================  =======
   ilm_slice 4_cts                 2,047     207.3 of 1,932.0     1,991 HB4xp67, 56 BUFx2     10.73%
   ilm_expansion 4_cts             8,595     877.2 of 6,545.1     8,594 HB4xp67, 1 BUFx2      13.40%
   pilica_ilm 3_place              0         0 of 2,502.3                                     0.00%
   whole block (4 slices)          10,783    1,706.3 of 16,775.4                              10.17%
   ==============================  ========  ===================  ==========================  =======

The floorplan reserved about 7% of the placed area for hold repair
(specification, section 10.2). Each hold buffer was traced through buffers
and inverters to the pins it feeds, and the buffers are sorted by those
pins in the table below. A buffer that feeds a fakeram counts there
whatever else it feeds.

.. table:: Pins fed by the hold buffers

   ==============  ==========  ==========  ===========  ==========  =====
   Level           D only      SI only     D and SI     fakeram     other
   ==============  ==========  ==========  ===========  ==========  =====
   ilm_slice       799         629         300          267         52
   ilm_expansion   3,580       2,319       1,112        1,425       159
   ==============  ==========  ==========  ===========  ==========  =====

Nearly all of them are the kit's HB4xp67 delay cells, which the tree hooks
allow for hold repair (specification, section 11.1).

Flat timing
===========

The flat session reads the three netlists, links ``pilica_ilm``, reads the
top's SPEF and each partition's SPEF with ``read_spef -path`` for all five
instances, and sources ``constraints/pilica_ilm.func.sdc`` with
``::clock_tree_built`` set. The fakeram derate of 0.90 and 1.10 is added
after the SDC, since the top's constraints name no fakeram.

The first flat run left 3,906 drivers partially unannotated, which are all
the nets that cross a partition pin. OpenSTA keys the parasitics of a net on
its highest hierarchical net, so the partition's port wire and the top's
wire of the same net replace each other. ``scripts/crossing_spef.py`` now
stitches the two wires of each crossing net at the partition pin, and the
session reads that file after the others. The counts before and after the
stitch are given below.

.. table:: Parasitics of the placed views, slow corner

   ====================================  ==============  ==============
   Figure                                Before          After
   ====================================  ==============  ==============
   partially unannotated drivers         3,906           0
   unannotated drivers                   69              69
   setup TNS (ps), propagated clocks     -36,183,203     -36,255,220
   ====================================  ==============  ==============

The 69 unannotated drivers are the clock nets, which are not estimated
before a tree exists. Outputs that drive no net (the tree's dummy loads)
are left out of the count.

With ideal clocks on the placed views (``ILM_CLOCKS=ideal``, which always
exits 1 because it leaves the tree unjudged) the block missed setup at the
slow corner on three scan outputs, and hold at the fast corner with the
worst paths into the binding macro inputs, before any hold repair::

   FAIL flat timing slow: clock tree not judged with ideal clocks; ... setup worst -124.9 ps, TNS -210.4 ps, 3 failing endpoints; hold worst 4.0 ps ...
   Startpoint: u_expansion/u_lane0.s13_stack[128]$_DFF_P_   Endpoint: scan_out[27] (output port clocked by clk)
   FAIL flat timing fast: clock tree not judged with ideal clocks; ... setup worst 20.0 ps ...; hold worst -11.8 ps, TNS -1723.3 ps, 576 failing endpoints

The partition trees were then timed flat under the placed top, whose clock
port still drives its 4,535 registers and the five partition pins on one
net. The partition figures hold the delay of that net, so only the spread
inside each partition means anything here. The register arrivals are given
below in ps.

.. table:: Register clock arrival, partition trees under the placed top

   ==============  ================  ======  ================  ======
   Registers       Slow              Skew    Fast              Skew
   ==============  ================  ======  ================  ======
   each slice      484.5 to 514.9    30.3    274.2 to 298.9    24.6
   u_expansion     426.8 to 489.6    62.7    243.6 to 307.2    63.6
   top             120.4 to 1495.1   1374.7  59.8 to 737.6     677.8
   ==============  ================  ======  ================  ======

This run failed on every item, as it must without the top's tree::

   flat timing slow: parasitics: 12 unannotated and 29 partially unannotated drivers (936 outputs drive no net)
   flat timing slow: clock skew 1374.7 ps (limit 100), insertion delay 1495.1 ps (limit 595)
   FAIL flat timing slow: 41 drivers lack parasitics; setup slack -1241.5 ps; hold slack -1796.3 ps; ...

Of the 29 partially unannotated drivers, 28 are the buffers that put the
fakeram clock pins on the partition trees (``ilm_clock_u_node_b0_u_macro``
and the like). Each has the same name as its output net, so OpenSTA reads
the SPEF node ``ilm_clock_u_node_b0_u_macro:0`` as a pin of the buffer and
drops it (Warning 1652). The H-tree and the root pads name their nets the
same way. Until those nets are renamed the flat check will fail on them,
since the extracted SPEF names its nodes by net as well.

Taps and IR drop
================

Neither input existed, so both scripts were run only on files made for the
purpose in ``build/targets/``. The tap check reads ``tap,corner,arrival_ps``
with the corners slow and fast (SS and FF are accepted too), and needs a tap
named after each partition instance and at least one local tap of the top.
The IR check reads ``ir_drop_pct`` and the ``drop/NET`` items of the ir
check in each ``build/signoff/LEVEL/report.json``, takes each level's share
from its limits file (0.5% for the partitions, 2.0% for the top) and adds
the worst partition to the top rail by rail.

Failures on bad input
=====================

Every script was seen to fail on a bad input. The lines printed are given
below.

.. table:: Bad inputs

   ==========================================  ======================================================================================
   Input                                       Line printed
   ==========================================  ======================================================================================
   slice copy with 299 hold buffers, limit     FAIL hold buffers ilm_slice slice_hold.odb: hold buffers are 1.85% of the cell area,
   ``ILM_HOLD_SHARE_PCT=1.5``                  limit 1.5%
   slice tree database cut at 4 MB             FAIL hold buffers: ORD-0054 (exit 139, OpenROAD crashes on leaving)
   slice database given as the expansion       FAIL hold buffers: database ... holds ilm_slice, not ilm_expansion
   expansion SPEF cut mid-net                  FAIL flat timing slow: FAIL crossing parasitics: ... line 347988: line not understood
   expansion SPEF cut after 20,000 nets        FAIL flat timing slow: 12785 drivers lack parasitics; ...
   tap arrival 25 ps late at FF                FAIL tap spread ...spread.csv: fast: spread 34.1 ps over 20 ps
   local taps left out                         FAIL tap spread ...htree_local_missing.csv: slow: no local tap of the top; ...
   tap arrival ``n/a``                         FAIL tap spread: ...text.csv line 5: arrival 'n/a' is not a number
   top drop 2.12% on VDD                       FAIL ir share: pilica_ilm drops 2.120%, over its share of 2%; VDD drops 2.540% ...
   slice drop 0.56% on VSS                     FAIL ir share: ilm_slice drops 0.560%, over its share of 0.5%
   top report without the ir check             FAIL ir share: .../pilica_ilm/report.json holds no ir check (verdict PARTIAL)
   sum limit ``ILM_IR_TOTAL_PCT=2.0``          FAIL ir share: VDD drops 2.030% through ilm_expansion and the top, over 2%
   ==========================================  ======================================================================================

Not run: any check on final views, the tap check on the tree's own report,
the IR check on a real sign-off report, and the test in which the flow logs
report hold buffers that the database does not name.

Threshold flavours
==================

``scripts/vt_share.tcl`` counts a level's standard cells by flavour (taps,
fill and decap aside) and fails when SLVT cells exceed 32%. It was written
for the routed levels at 83241bd, where the flow's placement hook had been
the only count. On a copy of the routed slice with every LVT and RVT cell
swapped to its SLVT twin, and on a missing database, it failed:

.. code-block:: text

   FAIL vt share ilm_slice slice_slvt.odb: SLVT 100.0% over 32.0%; LVT 0.0%, RVT 0.0%, SLVT 100.0% of 11681 cells
   FAIL vt share: database build/checks_bad/none.odb does not exist

On the routed levels it passes: SLVT 12.7% (slice), 4.4% (expansion) and
2.0% (top).
