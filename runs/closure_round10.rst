.. ===========================================================================
.. closure_round10.rst : the empty binding list, the crossing budget and the scan modes, laid out again
.. ===========================================================================

=======================
Closure, tenth round
=======================

The runs below follow the ninth round (record, closure ninth round). They
come from four changes made together: the empty binding list's TTL and TC
(RTL, model, cases and the partition bench), the lookup crossing's hold
budget on the slice's ``lkp_*``, the shift mode that holds the scan flops'
own SE pins, and a capture mode that times ``scan_en`` within the 10 ns
test clock. The RTL and the constraints changed, so every level was built
again from synthesis; the sign-off runs of the ninth round (S28, S29,
S39) no longer describe the design. Every figure names its run; runs are
listed in ``runs/index.rst``. The sign-off command was at version 1.6d.

1 The empty binding list (F7, F8, F9)
=====================================

A binding entry whose slot 0 holds label 3 has list length 0: it pops the
binding label and forwards the remainder, so the remainder's entry 0
takes W - 1 and C in the uniform models and keeps its TTL and TC in the
pipe models (specification, sections 4.4 and 5). The lane forwarded the
remainder as it stood. The model (``expand()``) and the cases were mended
first (commit 816f014), with a test of its own for L0 and L1 bindings in
each pair of models (``test_empty_list_pops_and_forwards``), and the
binding case gained the empty lists.

- F7: the top's bench on the RTL before the mend with the new cases
  fails 7 of its 12 runs (binding 158 errors, workload 108, random 103,
  sweep 48, reset_traffic 16, reset_random 13, idle_gaps 4).
- F8: with the mend (commit 76d06c7, stage 14 marks the exposed entry and
  stage 15 writes W - 1 and C into it unless the model is pipe) all 12
  runs and 15 items pass; ``make test`` 211 pass.
- The partition's own bench (``ilm_expansion_tb``) kept its own reference
  of the old behaviour, and CI's function sign-off of the partition failed
  on it (coverage and mutants: seed 1, 386 errors, first at cycle 91 on
  lane 2, entry 0's TTL 0x31 expected where the lane gave 0x35). Its
  reference now follows section 4.4 (commit 4ec8409). F9, the function
  sign-off of ``ilm_expansion`` (lock, design, bench, coverage,
  mutants): 5 pass, mutants 96.7% (all) and 100.0% (control) by the
  partition's own bench.

2 The constraints (commit 982b8b0)
==================================

- The lookup crossing: the expansion partition times its ``lkp*`` inputs
  with the data at least 30 ps after its mean register clock. The slice,
  which launches them, now holds a minimum output delay of -60 ps on
  ``lkp_*``, the 30 ps plus the tap spread (20 ps) and the latency
  tolerance (10 ps) between the two partitions' clocks
  (``lookup_out_min`` in the budget constraints; specification, section
  13.3), so that the two sides compose. Flat timing reports the
  crossing's hold by itself (section 6).
- The shift mode of every level holds the scan flops' SE pins at 1, not
  ``scan_en``: held at the port, the value stopped every clock gate, and
  only the registers on the ungated clock were timed (779 of 25,943 flops
  in flat run FT5). A new capture mode (10 ns) holds nothing and times
  ``scan_en`` to the SE pins and the gates' test enables, at SS and FF.
  An early sign-off run on the slice's placed database passed sdc,
  constrained and exceptions in all three modes, with 2,813 SE pins held.

3 The levels built again (R23, R24, RT17)
=========================================

Editing a constraint file restarts each level from synthesis. The top was
built on the partitions' tree views (``make abstract-cts-LEVEL``) while
they routed, in a worktree of the build.

- R23, ``ilm_slice``: routed in 52 min at six threads to no violation;
  global route setup -6.0 ps and hold -19.7 ps after its repair (the
  stock repair stopped on ``s2_stack[1]/SI``, fed from ``scan_in[3]``).
  Its post-route ECO (EC20) read setup -30.6 ps and hold -47.6 ps, and
  stopped at its 56th delay cell: the first endpoint at an output port
  (``lkp_*``, now a hold endpoint) has no instance pin, and the hold step
  asked for one ('invalid command name "NULL"'). The step now takes the
  port's block terminal (commit de5976c).
- R24, ``ilm_expansion``: routed in 64 min at six threads to 3
  violations. Its ECO (EC21) read setup -4.5 ps and hold -24.6 ps, put in
  200 delay cells (its limit; 5,000 endpoints under its 17 ps port margin)
  and rerouted 442 nets, and the router stayed at 280 violations for 15
  passes, most of them spacings between untouched clock nets and the
  supply rails on M1 and M2: its own check set the round aside. Swaps and
  views followed on the router's database.
- RT17, ``pilica_ilm`` on the tree views of R23 and R24: global route
  with 44 overflow units, setup -58.5 ps and hold +2.5 ps after its
  repair; detailed route at eight threads in 3 h 06 min to 10 violations
  (7 shorts). Its ECO (EC22) brought the taps to 4.2 ps (SS) and 18.5 ps
  (FF) in 18 swaps, buffered 183 slew pins, put in 200 delay cells (472
  endpoints under 6 ps) and changed 431 cells, over the stage's 400: the
  routed database stays, at setup -73.3 ps, hold -17.4 ps and slew up to
  718 ps on ``res2_stack[89]`` (the flow's extraction).

4 Sign-off of R24 (S42)
=======================

S42 (full run, four threads, commit 1b8bd1b) on R24 after its swaps:
FAIL, 21 checks pass (lock, placement, grid, size, structure, design,
macros, equiv, crossings, parasitics, electrical, corners, rtl, power,
ir, bench, gatesim, drc, exceptions, constrained, sdc). Open:

- coverage and mutants: the partition bench's old reference (section 1).
- slack, hold: -24.6 ps at FF (186 endpoints, mostly scan inputs, worst
  ``u_lane1.s10_stack[155]`` to ``u_lane1.s11_stack[170]/SI``, the capture
  register's gated leaf 58 ps later than the launch's), -17.8 ps at TT,
  -8.9 ps at SS (``lkp0_stack[229]`` to ``u_lane0.s9_stack[229]``, the
  lookup crossing's input side); setup +8.1 ps.
- clocks: 78.4 ps of slew at TT (limit 60) on 13 clock pins, all below
  ``clkbuf_leaf_14_u_lane1.clk_s12`` at (18.7, 19.8) um, a leaf that the
  tree builder gave eight registers at y 1 to 3 um and two at y 90 to 92
  um.
- routing and lvs: one short, ``u_lane2.binding_read_data[99]`` to VSS on
  M4 at lane 2's binding macro's pin edge (53.1, 151.3) um.
- record: the figures differ from those recorded from S29.

5 The expansion partition again from its tree (R25)
===================================================

Two fixes, each for a cause that S42 showed (commit ad4f2bd):

- After the tree, a register more than 40 um from its leaf buffer moves
  to the nearest leaf of the same gate or port where that leaf is nearer
  by half (``::ilm_clock::regroup_far_sinks``). On R24's tree it moved 7
  registers, the two of lane 1's stage 12 from 85.0 um among them, and
  left 14 with no nearer leaf (FLW-0939).
- After the global route's stock repair, endpoints under 12 ps of hold
  take a delay cell on their own pin, up to 600, as the post-route ECO
  does (``ILM_GRT_FINAL_HOLD_MARGIN``).

R25 (eight threads): the stock repair at global route stopped at -24.6
ps on ``u_lane1.s11_hop[5]/SI`` (RSZ-0064), worse than R24's -10.3 ps;
the delay-cell step took its 600 cells (2,548 endpoints under 12 ps), and
the flow's figures after it were setup -18.0 ps and hold -68.9 ps (a
probe at FF alone on the same database: -21.9 ps, at lane 1's binding
macro's write data). Detailed routing reached no violation in about 30
minutes. Its ECO (EC25) read setup -3.6 ps and hold -45.8 ps (lane 0's
stage 9 inputs from ``lkp0_*`` and scan inputs), put in 200 delay cells
and rerouted 337 nets.

Its own check kept the round: setup -3.6 to +1.3 ps, hold -45.8 to
-26.2 ps, no router violation before or after (337 nets rerouted in 1,292
s). S43 (full run, four threads, commit 82a40dd) on R25 after its swaps:
FAIL, 25 checks pass, lvs, routing and drc among them (the binding pin
edge's short of S42 is gone). Open:

- slack: hold -24.5 ps at FF (111 endpoints in func, 183 in capture),
  ``scan_in[7]`` to ``u_lane0.s11_stack[7]/SI``; setup -0.8 ps at SS on
  one endpoint, ``lkp3_valid`` to ``u_lane3.u_gate_s9.u_icg/ENA``.
- clocks: 76.9 ps of slew at TT on 11 pins, at ``u_lane2.mode_ttl[0]``, a
  register 55.6 um from its leaf for which the regrouping found no nearer
  leaf of the port's tree (lane 1's leaf of S42 is mended); port skew
  51.2 ps at SS (limit 44.4 ps), ``u_lane1.s9_valid`` early against the
  port registers' mean.
- record: the figures recorded from S29 belong to the earlier design.

A second ECO round on EC25's result (EC26, ``make
eco-route-again-ilm_expansion``, added for it) put in 200 more delay cells
and took setup from +0.5 to -11.9 ps while hold stayed at -24.0 to -24.3
ps on its own figures: its check set the round aside, and S43 stands as
the partition's sign-off. R25 is better than R24 at SS (hold met) and on
routing, and no better at FF; the hold misses at FF are scan inputs and
lane 0's stage 9, and the global route's delay cells, which took R25's
flow figures to -68.9 ps, did not help them (section 8).

6 The slice again from its tree (R26)
=====================================

The slice's hold misses after routing were at the inputs of
``u_adjacency_a.u_macro`` (down to -74.9 ps in EC20's list). Its clock
came 111 ps late through its own wire: the macro had no leaf on its pin
side (FLW-0937), and the band of rows in which its clock buffer stands
was sought across the whole slice, where the node macros closed the gap
between the two adjacency macros, so the buffer stood at y 102.5 um, 61
um from the pin. Two ECO trials on R23 were stopped when this was found:
EC23 (the port fix; 200 delay cells, 70 of them ahead of ``lkp_*``, 274
cells changed, 538 nets; 5,972 violations after the first pass, 90 after
the twelfth) and EC24 (the cells ahead of ports and macro pins placed
midway to the driver; 7,406 after the first pass, 532 after the fifth).
The midway placement was taken back (commit 82a40dd). The band is now
sought among the macros between the buffer and its nearest leaf (commit
557da55): in R26's tree the buffer stands at y 46.1 um.

R26 (six threads): the global route's repair left setup -10.4 ps and
hold -9.3 ps; detailed routing took 67 minutes to 11 violations after
twenty passes. Its ECO (EC27) started from setup +0.2 ps and hold -15.8 ps
(R23: -30.6 and -47.6 ps): the macro inputs no longer lead the hold list,
whose worst is the scan input ``s2_stack[1]/SI``. EC27 put in 200 delay
cells and rerouted 432 nets, 12 of them named in the router's
violations; the reroute kept the router's 11 violations and took setup to
-37.6 ps and hold to -31.0 ps on the ECO's own extraction, so its check
set the round aside. The level was finished from the router's database,
and the swap step was not run (stopped for time).

S44 (full run, eight threads, commit 70b8501) on that database: FAIL, 24
checks pass, clocks among them (port skew and clock-pin slew), drc, ir,
bench, coverage, mutants and gatesim. Open:

- slack: hold -14.9 ps at FF (98 endpoints), ``scan_in[3]`` to
  ``s2_stack[1]/SI``, and -1.0 ps at TT on two header inputs; one
  ``lkp_*`` output misses setup at SS by 0.7 ps and one misses hold at
  FF by 1.8 ps, against the crossing's -60 ps minimum output delay.
- routing and lvs: 11 router violations (7 shorts) and 3 LVS shorts at
  ``u_adjacency_a``'s east pin edge, x = 50.8 um, y = 33 to 42 um: the
  macro's clock pin is at y 41.7 um, and its wire now comes down from the
  buffer at y 46.1 um along the edge where the data pins are.
- record.

The fix took the slice's SRAM write hold from -47.6 ps to +5.8 ps at FF
in flat timing (section 7), and moved the slice's router violations to
the pin edge it crosses.

7 Flat timing (FT8, FT9)
========================

FT8 (``make flat-timing`` with ``TARGETS_VIEWS`` set to a folder of the
views, commit 78cc712, two threads a run) read RT17's routed database
(its netlist written from ``5_2_route.odb`` without the physical cells,
and the ECO step's own extraction of it), R23's finished database
(routed, without an ECO) and R24's after its swaps. These are the views
that existed together at the time; R25 and R26 came later and are timed
flat in FT9 below.

.. code-block:: text

   flat timing func slow: setup worst -138.9 ps, TNS -2219.4 ps, 98 failing endpoints
   flat timing func slow: hold worst -34.7 ps, TNS -5249.8 ps, 411 failing endpoints
   flat timing func slow: lookup crossing hold worst 59.9 ps (u_expansion/u_lane0.s9_stack[220]$_DFF_P_/D)
   flat timing func slow: SRAM read (estimate, typical view) hold worst 119.1 ps
   flat timing func slow: SRAM write (estimate, typical view) hold worst 36.2 ps (u_slice0/u_adjacency_a.u_macro/wd_in[24])
   flat timing func slow: clock skew 108.0 ps (limit 100), insertion delay 624.2 ps (limit 595)
   flat timing func fast: setup worst 74.9 ps, TNS 0.0 ps, 0 failing endpoints
   flat timing func fast: hold worst -47.6 ps, TNS -9597.6 ps, 1054 failing endpoints
   flat timing func fast: lookup crossing hold worst -14.4 ps (u_expansion/u_lane0.s9_stack[220]$_DFF_P_/D)
   flat timing func fast: SRAM read (estimate, typical view) hold worst 122.4 ps
   flat timing func fast: SRAM write (estimate, typical view) hold worst -47.6 ps (u_slice1/u_adjacency_a.u_macro/we_in)
   flat timing func fast: clock skew 77.0 ps (limit 100), insertion delay 406.2 ps (limit 595)

The shift mode gives the same hold figures; its check that every scan
flop's SE pin is held passed at both corners. The lookup crossing misses
hold by 14.4 ps at FF on ``u_slice0/lkp_stack[220]`` to
``u_expansion/u_lane0.s9_stack[220]``. On that path the expansion
partition's tap is reached 36.9 ps after slice 0's (the tap budget is 20
ps; RT17's tap swaps were refused with its ECO), the capture register
sits 258.6 ps below its tap against the launching register's 204.7 ps,
and R23's ``lkp_*`` lack the delay cells that its ECO was to put in (70
of them in EC23). The SRAM write miss at FF is the adjacency macro's
late clock of R23 (section 6), which R26 mends. SRAM figures are
estimates on the fakerams' typical view. Setup at SS misses on the
paths of FT7 (the scan inputs into slice 2).

FT9 (func mode only, commit 70b8501) read RT17 again with R26 and R25,
each finished without its swaps. RT17 was built on the tree views of R23
and R24, so its H-tree taps were not balanced for these trees.

.. code-block:: text

   flat timing func slow: setup worst -90.6 ps, TNS -1320.2 ps, 68 failing endpoints
   flat timing func slow: hold worst -24.9 ps, TNS -1806.7 ps, 158 failing endpoints
   flat timing func slow: lookup crossing hold worst 61.7 ps (u_expansion/u_lane1.s9_handle[26]$_DFF_P_/D)
   flat timing func slow: SRAM read (estimate, typical view) hold worst 84.2 ps
   flat timing func slow: SRAM write (estimate, typical view) hold worst 67.2 ps
   flat timing func slow: clock skew 112.8 ps (limit 100), insertion delay 651.0 ps (limit 595)
   flat timing func fast: setup worst 86.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat timing func fast: hold worst -18.3 ps, TNS -2072.7 ps, 319 failing endpoints
   flat timing func fast: lookup crossing hold worst -18.1 ps (u_expansion/u_lane0.s9_stack[137]$_DFF_P_/D)
   flat timing func fast: SRAM read (estimate, typical view) hold worst 87.0 ps
   flat timing func fast: SRAM write (estimate, typical view) hold worst 5.8 ps (u_slice0/u_node_b1.u_macro/addr_in[4])
   flat timing func fast: clock skew 115.4 ps (limit 100), insertion delay 447.3 ps (limit 595)

The lookup crossing still misses hold at FF, by 18.1 ps on
``u_slice0/lkp_stack[137]`` to ``u_expansion/u_lane0.s9_stack[137]``: the
taps are 122.3 and 159.2 ps from the clock pin (36.9 ps apart, budget 20
ps), the launching register is 203.6 ps below slice 0's tap and the
capture register 295.6 ps below the expansion partition's. The budget
composes the partitions' mean latencies; a register this far from its
partition's mean is what the port-skew limit (44.4 ps) is for, and S43
failed that limit on lane 1's ``s9_valid``.

8 Next steps
============

- The slice (R26): the adjacency macro's clock wire along its data pin
  edge (S44's router violations and LVS shorts); a buffer on the pin's
  own side, at the pin's height, needs a free site and an input track
  across the macro column, which the band was chosen to give. The scan
  input into stage 2 at FF, and the swap step.
- The lookup crossing at FF: the capture registers of lane 0's stage 9
  sit late on their gated leaves (the same registers lead the expansion
  partition's hold list), and the top's taps of RT17 are unbalanced for
  these trees.
- The expansion partition's hold at FF: the misses are scan inputs and
  lane 0's stage 9, where the capture registers sit late on their gated
  leaves. The delay cells after the global route (R25) made the flow's
  figures worse and are to be judged before they stay on; a leaf-level
  balance of the gated branches, or the scan order across gated domains,
  goes to the cause.
- The remaining clock pin over 60 ps at TT and the port skew of
  ``u_lane1.s9_valid`` in R25.
- The top: RT17 is routed on tree views and has no sign-off run; it is
  to be built again on R26's and the expansion partition's final views,
  its ECO within the stage's cell limit, then signed off and timed flat.
