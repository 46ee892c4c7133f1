.. ===========================================================================
.. closure_round11.rst : scan input delay cells, macro pin edges, the top on normalized views
.. ===========================================================================

=========================
Closure, eleventh round
=========================

The runs below follow the tenth round (record, closure tenth round), whose
sign-off runs S43 (expansion partition, R25) and S44 (slice, R26) failed
and whose top, RT17, had no sign-off run. The RTL and the constraints are
unchanged; every change of this round is in the flow. Every figure names
its run; runs are listed in ``runs/index.rst``. The sign-off command was at
version 1.6d.

1 The top RT17 signed off as it stands (S45)
============================================

RT17 (routed on R23's and R24's tree views, its ECO refused) was finished
without a further ECO on the final views of R26 and R25 (fill, final
report, GDS) in its worktree, and signed off in full at four threads
(commit dec1d2c): SIGNOFF FAIL, 20 checks pass. Open:

- macros: each partition's LEF differs from the one the layout was made
  with on eleven layers: the bloated obstruction followed the cells'
  occupied area, which ends at y 0.247 um in a view of the built tree and
  at 0.103 um (slice) or 0.031 um (expansion partition) in the routed
  view (section 2).
- slack: setup -25.0 ps at SS (``scan_in[15]`` to ``u_slice2/scan_in[1]``,
  49 endpoints), output setup -72.0 ps (``res2_stack[200]``, 16), hold
  -7.6 ps at SS, -9.7 ps at TT and -18.1 ps at FF
  (``desc_in_data[24]`` to ``u_north.u_desc_stage1.out_data[24]``, 235
  endpoints).
- electrical: 94 pins over the slew limit at SS, the worst
  ``res2_stack[89]`` at 718.1 ps (limit 320).
- routing, lvs and drc: 7 shorts and 3 spacings near (169, 254) um, the
  same as the router's 10 violations.
- ir: 5.62% (VDD) and 5.52% (VSS) at ``u_slice3`` (184.8, 68.7) um, the
  analyzer drawing each partition's current at one point, as before (the
  'tool:' row, tried again).
- clocks: the pending row for the top's clock slew names nothing that
  fails (the top's clock pins are within their limit).
- levels: no partition run of this GDS passed; record.

2 Flow changes
==============

Each for a cause that S43, S44 or S45 showed:

- Scan inputs (commits 3abff6d, d1d9b25). The stitch puts a buffer and two
  delay cells between each ``scan_in`` port and its chain, all three at
  the port; the second delay cell then drove the wire to the chain's first
  register. The flow's repairs took such cells out as buffers: the slice
  kept one of two on every chain after its global route (R26), the
  expansion partition none (R25), and S44 and S43 read their worst hold at
  a scan input. A first fix held the cells by dont_touch and put back the
  lost ones at the port (R27, R28, stopped at global route): with the
  second cell driving the long wire, 202 ps at SS, setup at the scan
  inputs failed by 53 ps (expansion, ``scan_in[3]`` to
  ``u_lane3.s11_hop[3]/SI``, one corner loaded) and 83 ps (slice,
  ``s2_stack[175]/SI``, the flow's figure). The delay cells now stand next
  to the chain's first register, the port buffer drives the long wire, and
  the repairs are free to add or remove cells.
- Tree cells off the macros' pin edges (commit 3abff6d). The slice's tree
  buffers, moved over loads on both sides of ``u_adjacency_a``, were
  legalized on the first sites beside its pins (x 51.46 um). Tree cells
  now keep 3 um off every macro's pin edge, and a macro's own clock buffer
  stands just outside that band at its pin's height.
- Leaves of their own for far registers (commit 3abff6d, expansion
  partition). The registers that the regrouping finds far from their leaf
  with no nearer leaf get a copy of their leaf's buffer on its parent net,
  one for each group within 25 um.
- The partitions' LEF (commit 023caa5). The bloated obstruction of each
  layer now covers the whole outline, so that the views of the built tree
  and of the routed partition give the same LEF and a top built on the
  first passes the sign-off's comparison with the second (S45's macros
  check).
- The top's post-route ECO cell limit at 800 for its 112,000 cells
  (commit 530023c).
- The slice's rows 1.5 um off the macros' sides (commit aa21e9a): R30,
  from the tree with the changes above, still had 57 router violations
  after the eleventh pass along ``u_adjacency_a``'s and ``u_node_b1``'s
  pin edges and at ``u_adjacency_a``'s north-east corner, where the cells
  stood on the first sites beside the pins. R30 was stopped and the slice
  built again from its tap cells (R31).

3 The expansion partition from its tree (R29, S47)
==================================================

R29 (six threads, from R24's placement with the changes of section 2,
commit d1d9b25): the tree step put back 2 delay cells and moved 24 next to
their chains' first registers, made 5 leaves of their own for 20 far
registers, and moved 81 tree cells off the binding macros' pin edges. At
global route, one corner loaded at a time: setup -40.5 ps at SS
(``u_lane1.s12_word[120]`` to ``u_lane1.s13_list[9]``, whose launching
clock is 88 ps later than the capturing one) and hold -19.1 ps (SS) and
-22.1 ps (FF). Detailed routing reached no violation.

Its post-route ECO read setup -63.5 ps and hold -23.1 ps on its own
extraction, put in 200 delay cells, changed 251 cells and rerouted 501
nets. The router found no access point at ``u_lane2.s12_stack[171]/SI``
(DRT-1231), the step cleared that register's five nets and routed again,
and 250 violations were left after 3,168 s: setup -10.9 ps and hold -4.4
ps, but more violations than the router's database had, so its check set
the result aside. The threshold swap step then stopped with a
segmentation fault in OpenROAD on the router's database, after four
proposed swaps. The new stage ``eco-route-repair`` (commit 02c7ebf) routed
the set-aside database further in 1,354 s to no violation and put it in
the router's place; the level was finished, swapped and its views
written.

S47 (full, four threads, commit 02c7ebf, ``--record``): SIGNOFF FAIL, 25
checks pass, lvs, routing, drc, ir, bench, coverage, mutants and gatesim
among them. The clock-pin slew and port skew of S43 pass (their pending
rows named nothing that failed, which fails the clocks and record checks
until the rows go; they are removed). Open:

- hold -4.8 ps at FF (2 endpoints in each mode), ``u_lane1.s13_stack[216]``
  to ``u_lane1.s12_stack[174]/SI``, a scan hop (S43: -24.5 ps, 111
  endpoints).
- setup -11.3 ps at SS on one endpoint, the path named above.

4 The slice again (R30, R31, S46)
=================================

R28 and R30 started from R23's placement with the changes of section 2.
R30's global route, one corner loaded: setup -4.0 ps at SS, hold -7.3 ps
at FF; its router had 57 violations after the eleventh pass at the same
pin edges as R26 and was stopped. R31 started from the tap cells with rows
1.5 um off the macros' sides (commit aa21e9a): global route setup -10.1 ps
at SS, hold -18.2 ps at FF (``s2_stack[2]/SI``); detailed routing ended
at 28 violations after 20 passes, along the pin edges of
``u_adjacency_a``, ``u_node_a0``, ``u_node_a1`` and ``u_node_b0`` and at
``u_adjacency_a``'s north-east corner. The wider halo did not cure them.

Its post-route ECO read setup -3.9 ps and hold -18.7 ps, put in 200 delay
cells, changed 218 cells and rerouted 446 nets after a DRT-1231 at
``s2_stack[155]/D``; it met hold (+1.5 ps) with setup -8.3 ps, but left
516 violations against the router's 28, and was set aside. The swap step
made 8 swaps on the router's database.

S46 (full, four threads, commit 02c7ebf, ``--record``): SIGNOFF FAIL, 24
checks pass. Open: hold -18.0 ps at FF (64 endpoints) and -6.6 ps at TT
(2), ``scan_in[3]`` to ``s2_stack[2]/SI``; output hold -3.6 ps at FF in
every mode (38 endpoints, ``lkp_stack[112]``, against the -60 ps minimum
output delay); 26 routing rule violations (6 shorts) and 3 LVS shorts at
the macros' pin edges. Setup is met (+2.0 ps).

5 The top on the new trees (RT18, EC29, S48)
============================================

RT18 was built in its own worktree on R29's and R30's tree views, written
with the LEF of commit 023caa5 (four threads to the tree,
six for the global route, eight for detailed routing): global route setup
-60.4 ps, hold -1.7 ps (the flow's figures); detailed routing in 1 h 24
min to 2 violations. EC28, the post-route ECO on RT17 with the final views
of R26 and R25 and the limit of 800 cells, changed 632 cells and
rerouted 1,254 nets to 12 violations after four passes, and was killed by
the kernel when memory ran out with three routers running: it is not
used.

EC29, RT18's post-route ECO on the tree views (four threads): taps 25.2 ps
apart before 20 threshold swaps and 7.5 ps (SS) and 19.8 ps (FF) after,
300 delay cells, 516 cells changed, 989 nets rerouted to no violation;
hold went from -18.9 to -1.1 ps but setup from -52.4 to -259.4 ps and
slew pins from 78 to 137, so its check set it aside. RT18 was finished
from its router's database on the final views of R29 and R31.

S48 (full, six threads, RT18's worktree at commit 023caa5, ``--record``): SIGNOFF FAIL, 22
checks pass (placement, grid, equiv, crossings, lvs, drc, power, bench,
coverage, mutants, gatesim, exceptions, constrained and sdc among them).
Open:

- macros: the slice's LEF differs from the one RT18 was made with in pin
  VSS, since R31 was built again from its tap cells after RT18 took R30's
  tree view; the obstructions now agree (S45: eleven layers).
- slack: setup -18.6 ps at SS (9 endpoints), output setup -51.6 ps (23),
  hold -18.9 ps at FF (49) and -2.9 ps at TT.
- electrical: 78 pins over the slew limit at SS, ``res2_stack[74]`` at
  698.3 ps (limit 320), the result ports' long routes.
- routing: 2 M2 spacings at ``u_expansion``'s east edge, the router's two.
- ir: 6.99% (VDD) and 6.31% (VSS) at ``u_expansion`` (109.4, 130.4) um,
  the analyzer drawing each partition's current at one point (the 'tool:'
  row, tried again; ``scripts/top_ir.py`` has not run on RT18).
- levels: neither partition's run passes.

6 Flat timing (FT10) and hand-off (HF4)
=======================================

FT10 (``make flat-timing`` with ``TARGETS_VIEWS`` on a folder of RT18's,
R31's and R29's final netlists and parasitics, commit 02c7ebf, two threads
a run):

.. code-block:: text

   flat timing func slow: setup worst -60.1 ps, TNS -921.0 ps, 32 failing endpoints
   flat timing func slow: hold worst -14.0 ps, TNS -148.4 ps, 39 failing endpoints
   flat timing func slow: lookup crossing hold worst 80.9 ps (u_expansion/u_lane1.s9_stack[151]$_DFF_P_/D)
   flat timing func slow: SRAM read (estimate, typical view) hold worst 93.3 ps
   flat timing func slow: SRAM write (estimate, typical view) hold worst 59.5 ps
   flat timing func slow: clock skew 139.5 ps (limit 100), insertion delay 650.6 ps (limit 595)
   flat timing func fast: setup worst 100.5 ps, TNS 0.0 ps, 0 failing endpoints
   flat timing func fast: hold worst -18.9 ps, TNS -551.7 ps, 158 failing endpoints
   flat timing func fast: lookup crossing hold worst 11.9 ps (u_expansion/u_lane1.s9_stack[151]$_DFF_P_/D)
   flat timing func fast: SRAM read (estimate, typical view) hold worst 112.3 ps
   flat timing func fast: SRAM write (estimate, typical view) hold worst 7.6 ps (u_expansion/u_lane2.u_binding.u_macro/addr_in[0])
   flat timing func fast: clock skew 96.8 ps (limit 100), insertion delay 429.1 ps (limit 595)

The lookup crossing meets hold at both corners (FT9: -18.1 ps at FF).
SRAM read setup is +410.2 / +505.0 ps and write setup +180.4 / +528.6 ps
(SS / FF); every SRAM figure is an estimate on the fakerams' typical view.
The shift mode gives the same hold figures. The skew at SS is the
expansion partition's spread (95.7 ps inside it) and the slices' (81.8
ps).

HF4 (``make handoff`` in RT18's worktree, commit 023caa5): 37 files and
the manifest; each level's shift SDC holds its scan flops' SE pins (2,813
in the slice, 10,157 in the expansion partition, 4,538 in the top) and
leaves ``scan_en`` free.

7 Next steps
============

- The slice's pin edges: its router leaves violations where its M4 pins
  meet the macros' supply shapes, with rows at 0.5 or 1.5 um; the post-route
  ECO's reroutes there do not converge.
- The ECO's reroute after a pin without an access point leaves hundreds of
  violations in both partitions; ``eco-route-repair`` cleared them once
  (R29).
- The top: the result ports' slew and setup, and its ECO's setup on the
  rerouted wires (EC29); a top built on R31's final views.
- Leaf-level skew inside the expansion partition (95.7 ps in FT10) and
  the scan hop at FF.
