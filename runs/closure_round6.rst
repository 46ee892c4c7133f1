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
