.. ===========================================================================
.. mutants.rst : first mutation runs and the sweep case
.. ===========================================================================

==================================
Run record: first mutation runs
==================================

``signoff run signoff/LEVEL.toml --only mutants -j 3`` was run at each level
once the eleven bench runs passed. At the top it first reported (commit
0656ac5, four binding labels)::

   FAIL  mutants      1 of 2 items passed, 289 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

The survivors were in the binding decoder's flip columns and null
detection, in the node copy B decoder's check-bit case, in the binding
range clamp and in the reserved-label priority of the classifier. At the
partition levels (commit e34a406, three labels) the expansion partition
caught 23 of 30, with survivors in the binding decoder's columns, its
parity and check-bit cases and its near-null test.

Each survivor pointed at a rule of the specification that no case exercised
at every bit or on every lane. The twelfth case, ``sweep``, was added to
the model's generator: a single error at every bit of every table word on
every lane and copy, double errors with check and parity bits, binding
labels one bit away from implicit null, range sizes with each size bit set
and above the table size, and ranges over the reserved labels. The design
passed it unchanged.

.. table:: Mutants caught

   ===============  ===============  =================  ==================
   Level            Before sweep     After sweep (all)  After (control)
   ===============  ===============  =================  ==================
   pilica_ilm       25 of 30         30 of 30           20 of 20
   ilm_slice        not run          29 of 30           20 of 20
   ilm_expansion    23 of 30         27 of 30           20 of 20
   ===============  ===============  =================  ==================

The runs after the sweep are from commit 82388ae, with the
bench of twelve runs. Four survivors remain and are listed as open:

- ``ilm_slice.sv`` binding size bit 3 stuck at 1. The stored size is read
  back only by a range read, and no case reads the binding range after a
  size with bit 3 clear.
- ``ilm_expansion_lane.sv`` push condition with the kind term stuck at 1.
  The slice never sends ``bind_valid`` with a punt or drop, so the top's
  bench cannot reach it; only a bench of the partition alone can.
- ``ilm_expansion_lane.sv`` near-null test, bit 12 of slot 2 in lane 2, and
  the power-of-two test of the binding syndrome, bit 6, in lane 1. The
  sweep covers those bits on other lanes and slots only.

==========================================
Run record: the four survivors answered
==========================================

Each survivor was given a test that kills it at the ports of the level whose
mutants are run. The RTL is unchanged. Every run was made with
``signoff run signoff/LEVEL.toml --only mutants -j 3 -v --out
build/mutants/NAME`` (``-j 2`` for the slice runs and
the expansion run before). The runs before were made on a copy of the tree
as it stood, those after on the tree with these changes and ``rtl/`` as
committed. The tool's own result lines before::

   ilm_slice:
   PASS  mutants      2 of 2 items passed, 107 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 3 set aside)
           pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
           note: survivor 9 (all): rtl/ilm_slice.sv:200: bit 3 of the value after 'case (s2_word[1:0])' stuck at 1, in the logic of binding_size (Yosys's $mux, pin Y, bit 3 of 9)
   ilm_expansion:
   PASS  mutants      2 of 2 items passed, 167 s
           pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
           note: survivor 9 (all): rtl/ilm_expansion_lane.sv:159: 's9_kind == KIND_FORWARD' stuck at 1 in 's9_kind == KIND_FORWARD && s9_bind_valid', in the logic of u_lane3.s9_push
           note: survivor 10 (all): rtl/ilm_expansion_lane.sv:383: bit 12 of 'difference & (difference - 20'd1)' stuck at 0, in the logic of u_lane2.g_null[2].near (Yosys's $and, pin Y, bit 12 of 20)
           note: survivor 22 (all): rtl/ilm_expansion_lane.sv:488: bit 6 of 's13_syndrome - 1'b1' inverted, in the logic of u_lane1.syndrome_power (Yosys's $sub, pin Y, bit 6 of 7)
   pilica_ilm:
   PASS  mutants      2 of 2 items passed, 202 s
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

and after::

   ilm_slice:
   PASS  mutants      2 of 2 items passed, 106 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 3 set aside)
           pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   ilm_expansion:
   PASS  mutants      2 of 2 items passed, 138 s
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   pilica_ilm:
   PASS  mutants      2 of 2 items passed, 228 s
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

An intermediate expansion run with the new sweep and no partition bench
caught 29 of 30: mutants 10 and 22 by ``test=sweep``, 9 still surviving.

The draw is the same before and after (same numbers and texts), since no RTL
changed. ``mutants.csv`` names the run that caught each survivor:

.. table:: Survivors and the tests that kill them

   ======  ===============  =================================  ===============================================
   Level   Mutant           Caught by                          Test
   ======  ===============  =================================  ===============================================
   slice   9, binding size  ``test=sweep``                     range registers read back on every lane
   exp.    9, push kind     ``ilm_expansion_tb.seed=2``        partition bench, punts and drops with bind_valid
   exp.    10, near null    ``test=sweep``                     labels two bits from implicit null
   exp.    22, power test   ``test=sweep``                     syndromes above the last column
   ======  ===============  =================================  ===============================================

What the new tests do:

- ``sweep``, range read-back: the three range registers are written with
  the patterns ``RANGE_PATTERNS`` of ``model/gen_cases.py`` and read back
  on every lane, then with their complements, so every base and size bit of
  every register is read once set and once clear. The binding size is
  0x155 in the first round (bit 3 clear).
- ``sweep``, implicit null: every bit of every slot, both ways (a true null
  stored one bit away, and a label one bit away stored as null), where
  the sweep had 14 of the 20 bits on two slots each. Then, for every slot
  and bit b above 0, a label stored two bits from null (bit b and a lower
  bit k) with a single error at the data bit whose column is the OR of the
  columns of b and k: the syndrome then equals the slot's near-null column,
  and only a correct near test (one differing bit) keeps the corrected
  label, which is not 3, in the list. Slot 2 bit 17 has no such k at three
  labels (every OR is above the last column), so the near test of that bit
  can only meet an uncorrectable word.
- ``sweep``, syndromes: every syndrome above the last data column (86 to
  127 at three labels) with odd parity, which the specification makes
  uncorrectable and which only a correct power-of-two test keeps from
  passing as a check-bit error (96 is the case for bit 6), and each power
  of two with even parity. These and the null entries share one block of 64
  binding indices, rewritten in four rounds; every lane pushes every entry
  through L0 or behind a local pop. The case grew from 1,084 to 1,455
  cycles; the twelve runs take 0.9 to 1.7 s of processor time together
  (``rtl_simulation_s`` at the expansion level and the top, limit 40 s).
- ``tb/ilm_expansion_tb.sv``: a bench of the expansion partition alone,
  named as ``[[extra_bench]]`` in ``signoff/ilm_expansion.toml`` (runs
  ``+seed=1`` and ``+seed=2``). It drives the four ``lkpK_*`` buses and
  checks every ``resK_*`` field against a reference written from the
  specification (sections 3.2, 3.5, 4.4, 4.7, 5, 6 and 9): binding writes
  and raw writes with errors through commands sent as the north station
  sends them, pushes of every list length with both TTL and TC models,
  binding and mode reads on the named lane, bad commands, commands of the
  slice's tables passing through, resets (mode register back to 255 and 0,
  tables kept), junk on idle inputs and the payload held while no slot
  enters stage 15. Half of its punts and drops come with ``lkp_bind_valid``
  set and the index of a written entry; by section 4.7 they keep their
  window and depth with strip 0 and next hop 0, and the mutant pushes onto
  them. About 7,800 results are checked in each run.

The bench of a partition level is the top's bench (``designs/NAME.json``,
``"instance"``); ``signoff help levels`` allows a level a bench of its own,
and ``[[extra_bench]]`` adds one beside it. An extra bench counts for
coverage and mutants but not at a release, where the expansion level is
judged by the top's bench alone (29 of 30, 96.7%, still above the bar).
Mutant 9 is reached only through the partition's ports: the slice never
sends ``lkp_bind_valid`` with a punt or drop.

``signoff run signoff/ilm_expansion.toml --only lock,design,bench,coverage``
passes with the partition bench added (lines 199 of 199, branches 52 of
52), and the top's bench passes all twelve runs with the new sweep.

``make test``: 203 passed (194 before; new unit tests of the generator's
null pairs, syndrome sweep, range patterns and rounds).
