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
