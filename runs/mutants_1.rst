.. ============================================================================
.. mutants_1.rst
.. First mutation run of the bench
.. ============================================================================

=====================
Mutation run 1
=====================

``signoff run signoff/zcull.toml --only lock,design,bench,mutants -j 6`` on
the RTL of commit 75e02b3 took 19 minutes. All ten bench runs passed, and the
mutation check failed:

::

   FAIL  mutants      1 of 2 items passed, 1138 s
         fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
         pass control: 75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

Nine of the eleven survivors of the general draw were in the tile's
arithmetic (product rounding, adder alignment, bin conversion, next-up of a
fraction, zero operands and the reciprocal's error, remainder and exactness
logic), each in one tile instance. A fault of one unit in the last place
shows at the ports only where it moves a bin edge or a depth comparison,
which random triangles seldom reach. The other two were the output arbiter's
round-robin state and a view control packet that does not wait for its view
to drain. The control draw left a dispatch while the distributor's head is
blocked, a coarse write enable that also writes entry 12 of tile 5, and three
clock-gate enables.

The model now generates an ``edges`` case, found by moving one intermediate
of the datapath by one unit in the model and keeping the triangles whose bin
record changes. Driven through a copy of the bench, it catches eight of the
nine arithmetic survivors. The ninth (the bin conversion's leading-zero
count) was proved equivalent with a Yosys SAT check, because a negative sum
always gives bin -1 there. The bench checks for the other survivors are
recorded with the next mutation run.

The three clock-gate survivors (a root-gate enable held on, and a trunk gate
enable with the reset term inverted) change no port value, because a gate
that stays open only adds clock power. The mutation check's equivalence
proof did not finish on a design of this size, so they count as survivors.
