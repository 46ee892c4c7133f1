.. ===========================================================================
.. verification.rst : coverage, four-state and scan shift runs
.. ===========================================================================

==========================================================
Run record: coverage, four-state reset and scan shift runs
==========================================================

The runs below were made on commit 451b7f0 with the uncommitted changes of
the working tree. The RTL, the bench cases and the model were not changed. The scan runs
used the placed databases (``3_place.odb``) of every level, because no
level has a final database yet.

1 Coverage
==========

1.1 Figures
-----------

Coverage was measured at each level with
``signoff run signoff/LEVEL.toml --only coverage -j 3 --out build/verif/coverage_LEVEL``.
Every level was above the 90% bar before any change, so no bench run was
added. The bench already holds twelve runs, the most that the sign-off
allows. The figures before and after the one exclusion are given below. The
after figures come from
``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage -j 3 --out build/verif/check_LEVEL``.

.. table:: Line and branch coverage over all bench runs

   ==============  ========================  ========================  ========================  ========================
   Level           Lines before              Branches before           Lines after               Branches after
   ==============  ========================  ========================  ========================  ========================
   ilm_slice       99.62% (261 of 262)       98.99% (98 of 99)         100% (261 of 261)         100% (98 of 98)
   ilm_expansion   100% (199 of 199)         100% (52 of 52)           100% (199 of 199)         100% (52 of 52)
   pilica_ilm      99.82% (546 of 547)       99.42% (170 of 171)       100% (546 of 546)         100% (170 of 170)
   ==============  ========================  ========================  ========================  ========================

1.2 Exclusion
-------------

The only point not reached at the slice and top levels was the same one::

   rtl/ilm_slice.sv:216	ilm_slice	case	default: begin

It is the index-3 arm of the range-register write. The north decoder turns a
range command with index 3 into a bad command (op 3), and only a write or
raw write loads a range register, so no legal input reaches that arm
(specification, section 6.1). The exclusion stands in
``signoff/ilm_slice_coverage.toml`` and ``signoff/pilica_ilm_coverage.toml``
with that reason. The expansion partition needs none.

1.3 Check and mutants
---------------------

The group ``lock,design,bench,coverage`` passed at every level (119 s,
114 s and 151 s). The mutants were then run once for each level, one level
at a time, with ``signoff run signoff/LEVEL.toml --only mutants -j 3 --out build/verif/mutants_LEVEL``.

.. table:: Mutants

   ==============  =============  =================  ========
   Level           All            Control            Time
   ==============  =============  =================  ========
   ilm_slice       29 of 30       20 of 20           76 s
   ilm_expansion   27 of 30       20 of 20           138 s
   pilica_ilm      30 of 30       20 of 20           306 s
   ==============  =============  =================  ========

The survivors are within the bars but show where the bench is thin:

- ilm_slice, survivor 9: bit 3 of the stored binding size stuck at 1. Only
  the readback copy of the size is affected, and the one range read of the
  bench (binding size 200) has that bit set.
- ilm_expansion, survivor 9: the forward condition of the push at stage 9
  stuck at 1.
- ilm_expansion, survivors 10 and 22: bit 12 of the implicit-null neighbour
  mask, and bit 6 of the syndrome power test, in the binding decoder.

2 Four-state reset simulation
=============================

2.1 Method
----------

``make four-state`` runs ``scripts/four_state.py``. It copies the files of
``design.json`` into ``build/verif/four_state/rtl``, builds the bench
``tb/pilica_ilm_four_state_tb.sv`` with Icarus Verilog 13 and the fakeram
models of ``tb/models``, and fails unless the bench prints
``FOUR-STATE PASS``. The ICG comes from the kit's RVT model with its timing
part removed (``scripts/sim_cells.py``). Icarus 13 cannot select a bit of a
function result, so the copy turns ``ecc_column(i)[j]`` into
``1'(ecc_column(i) >> j)`` in two files (``ilm_secded_encode.sv`` and
``ilm_expansion_lane.sv``). Nothing else is changed.

Every register and memory word starts as X. ``rst_n`` is high at edges 0 to
2, low at edges 3 to 6 (the four-edge minimum of the specification,
section 7) and high from edge 7, which is edge R + 4, where every valid bit
and ready takes its reset value. From edge 7 to edge 90 the outputs are
read at every falling edge. While a lane is idle its stack, depth and handle
are driven as X, and so is the descriptor data while ``desc_in_valid`` is 0.

The control outputs are those that the interface document names in its
handshakes, listed below.

.. table:: Control outputs checked in every cycle

   ==================  ====  ======================================
   Port                Bits  Rule
   ==================  ====  ======================================
   hdr0_ready to hdr3  4     0 or 1 in every cycle from edge 7
   res0_valid to res3  4     0 or 1 in every cycle from edge 7
   desc_out_valid      1     0 or 1 in every cycle from edge 7
   ==================  ====  ======================================

While a result valid is 1, its handle must also be known, and so must the
rest of its payload unless the header read a table entry that was never
written. While ``desc_out_valid`` is 1, ``desc_out_data`` must be known.
``scan_out`` is a test output, tied low in the RTL, and is not counted.

The traffic holds unmatched labels, depths 0, 9 and 15, a reserved label,
four configuration packets (range 0 write, node 5 write, read of node 5 on
lane 2, mode register write), swaps of node 5 on every lane, local pops
ahead of it and two lookups of the unwritten node 7. The bench also counts
the results of every lane against its accepted headers and requires four
configuration responses, so that a run with no traffic cannot pass.

2.2 Results
-----------

The run passed in 4 s::

   four-state: rst_n low at edges 3 to 6, control outputs checked from edge 7 to 90
   lane 0: 7 headers accepted, 6 results seen, 6 expected
   lane 1: 7 headers accepted, 7 results seen, 7 expected
   lane 2: 7 headers accepted, 8 results seen, 8 expected
   lane 3: 7 headers accepted, 7 results seen, 7 expected
   FOUR-STATE PASS

For the bad input, the reset of ``res_valid`` in the south station was
removed in a copy of the RTL::

   mkdir -p build/verif/four_state_broken/rtl
   cp rtl/*.sv build/verif/four_state_broken/rtl/
   sed -i "/res_valid <= '0;/d" build/verif/four_state_broken/rtl/ilm_south_station.sv
   python3 scripts/four_state.py --rtl build/verif/four_state_broken/rtl --out build/verif/four_state_broken/run

It failed with exit code 1. The valid outputs hold their power-up X until
the station leaves reset::

   UNKNOWN edge 7: res0_valid is x
   UNKNOWN edge 7: res1_valid is x
   ...
   UNKNOWN edge 10: res3_valid is x
   FOUR-STATE FAIL: 16 findings

2.3 Limits
----------

An RTL simulation takes the else arm of an ``if`` on X, so it can hide an
unknown that gates would show. The run has one seed and one reset, and it
does not reset a second time during traffic.

3 Scan shift simulation
=======================

3.1 Method
----------

``make scan-shift-LEVEL`` runs ``scripts/scan_shift.py`` in three steps.

1. OpenROAD (``openroad -exit -no_init``, ``scripts/scan_shift.tcl``) reads
   the level's database and writes its netlist. The database carries its
   technology, cell and macro views, so no LEF is read before it. For the
   top the netlists of ``ilm_slice`` and ``ilm_expansion`` are written from
   their own databases.
2. The chains are traced in the netlists from each ``scan_out[i]`` back to
   ``scan_in[i]``, from every SI pin to the flop or buffer that drives it,
   through buffers and inverters and, at the top, through the partition
   ports. The step fails when a flop is on no chain or on two, when a chain
   has more than 1,000 flops, when an SE pin is not driven from
   ``scan_en``, or when a top chain does not run through the partition that
   the interface document assigns to it.
3. Icarus simulates the netlists with ``scan_en`` at 1, a 10 ns clock,
   ``rst_n`` at 1 and every other input at 0. Each chain gets a random
   pattern of 2L + 64 bits, where L is the longest chain of the level, and
   every bit that leaves a chain of length L_i is checked at ``scan_out``
   after L_i edges, inverted when the chain holds an odd number of
   inversions.

The cell models are the kit's RVT models, renamed for the L and SL
flavours, with their timing part removed (``scripts/sim_cells.py``, written
into the build folder). Every flop output is given 10 ps of delay, because
in a zero-delay netlist a flop behind a clock gate would otherwise sample
its neighbour's new value. The clock starts low, so every ICG latch opens
on ``scan_en`` before the first edge.

The database is set by ``ILM_SCAN_DB``, or by ``ILM_SCAN_STAGE`` for every
level at once. The runs of this record were::

   make scan-shift-ilm_slice ILM_SCAN_STAGE=3_place
   make scan-shift-ilm_expansion ILM_SCAN_DB=build/flow/ilm_expansion/results/asap7/ilm_expansion/base/3_place.odb
   make scan-shift-pilica_ilm ILM_SCAN_STAGE=3_place

3.2 Results
-----------

Every chain shifted without a wrong bit. The figures are given below.

.. table:: Scan shift on the placed databases

   ==============  ======  ==========  =======  =========  ======  ==============
   Level           Chains  Flops       Longest  Inverting  Cycles  Time
   ==============  ======  ==========  =======  =========  ======  ==============
   ilm_slice       4       2,813       704      1          1,472   24 s
   ilm_expansion   12      10,153      847      11         1,758   124 s
   pilica_ilm      34      25,940      847      16         1,758   419 s
   ==============  ======  ==========  =======  =========  ======  ==============

Almost all of the time is the Icarus shift. Writing the netlists, the trace
and the compile took 23 s at the top. An earlier run of the same steps took
45 s, 185 s and 458 s.

The top's own chains hold 755 or 756 flops. Chains 6 to 21 run through the
slices and chains 22 to 33 through the expansion partition, as the port
table assigns them. An excerpt of the top run::

   chain  5   755 flops  inverting   first \u_north.lane0_handle[30]$_DFF_P_  last \u_north.lane0_depth[0]$_DFF_P_
   chain  6   704 flops  true        first u_slice0/\s2_stack[223]$_DFF_P_  last u_slice0/\s2_stack[204]$_DFF_P_
   25940 sequential cells, 25940 on chains, longest chain 847
   ...
   chain 33:  836 flops, true     ,  923 bits checked, 0 wrong
   SCAN-SHIFT PASS

3.3 Bad inputs
--------------

Two copies of the slice netlist were damaged with sed in
``build/verif/scan_bad`` and given to the script with
``--netlist ilm_slice=FILE``.

In the first, the SI pin of ``adjacency_base[10]`` was connected to the SI
net of the flop before it, so that ``adjacency_base[11]`` drops out of
chain 0. The trace failed::

   chain  0   703 flops  inverting   first \s2_stack[223]$_DFF_P_  last \s2_stack[204]$_DFF_P_
   2813 sequential cells, 2812 on chains, longest chain 704
   TRACE \adjacency_base[11]$_SDFFE_PN0P_ is on no chain
   SCAN-SHIFT FAIL: 1 trace problems

In the second, the SE pin of the stage-3 clock gate was tied to 0. The
trace does not look at clock gates and passed, and the shift failed, since
the gate's enable comes from an unreset flop and its flops never see a
known clock::

   MISMATCH chain 3 edge 701 bit 1: scan_out x, expected 1
   MISMATCH chain 0 edge 704 bit 1: scan_out x, expected 0
   chain  0:  704 flops, true     ,  769 bits checked, 769 wrong
   SCAN-SHIFT FAIL: 3079 errors

3.4 Not run
-----------

The default stage is ``6_final``, which no level has yet, so
``make scan-shift-LEVEL`` without a variable fails with
``database ... is missing``. The run must be repeated on the final
databases, where the clock tree buffers and hold buffers on the chains will
be present. The simulation is zero-delay and checks neither hold on the
chains nor the capture cycle.
