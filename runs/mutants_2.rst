.. ============================================================================
.. mutants_2.rst
.. Second mutation run of the bench
.. ============================================================================

=====================
Mutation run 2
=====================

The same check as run 1, ``signoff run signoff/zcull.toml --only
lock,design,bench,mutants -j 6``, on the unchanged RTL with the bench of
commit 4739349 (the run used a copy that differed only by an unused variable
and two renamed constants; the final file gives the same cycle counts). It
took 12 minutes.

==========================  ==========  ==========
figure                      run 1       run 2
==========================  ==========  ==========
bench runs passing          10 of 10    12 of 12
general draw caught         19 of 30    29 of 30
control draw caught         15 of 20    17 of 20
==========================  ==========  ==========

The run's only failing item was the pending row for the mutation check,
which the tool asks to remove once nothing fails under it; the row was
removed.

::

   fail pending/*: nothing fails under the pending row zcull:mutants: remove the row
   note: survivor 2 (all): rtl/zcull_num_bin.sv:39: ... magnitude[9] stuck at 1 ...
   note: survivor 102 (control): rtl/zcull_tile_lane.sv:73: ... reset stuck at 1 in 'previous_valid | reset'
   note: survivor 108 (control): rtl/zcull_trunk.sv:88: '~rst_n' inverted in 'first_load | ~rst_n'
   note: survivor 110 (control): rtl/zcull_merger.sv:60: '|res_valid' stuck at 1

Survivor 2 was proved equivalent with a Yosys SAT check of the bin unit
against its mutant (the same check finds a difference on a known-different
input). Survivors 102, 108 and 110 each only open a clock gate more often,
and the flops behind it either reload their own value or are not read before
the next valid, so no port shows them (Johor-ZCULL verification, section 12).
The check's own equivalence proof did not finish on a design of this size.

The new checks are the ``control`` run (view alternation after a stall, the
drain wait of a control packet seen as a gap of at least 24 clocks, updates
of the new epoch during a clear, updates bursting to one word, and lowered
coarse regions) and the ``edges`` run, which drives the model's one-ulp case
and catches the eight arithmetic survivors of run 1.
